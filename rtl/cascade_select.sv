// Cascade selection, stages SEL1 and SEL2
//
// SEL1 compares the fragment against the bounds of all four cascades. SEL2
// picks the innermost cascade that contains it, muxes that cascade's bounds
// and forms the four distances to its edges, which coord_transform reduces
// to the edge distance of the blend weight.
module cascade_select import sampler_pkg::*; (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the bounds are read here
  input  sampler_config_t  active_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  output logic             select_valid,
  output logic [7:0]       select_tag,
  output logic [15:0]      select_depth,
  output logic [19:0]      select_x,
  output logic [19:0]      select_y,
  output logic             select_in_cascade,
  output logic [1:0]       select_cascade,
  output logic [3:0][19:0] select_distance,
  output logic             busy
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Fragment fields
  logic [7:0]  in_tag;
  logic [15:0] in_depth;
  logic [19:0] in_y;
  logic [19:0] in_x;

  assign in_tag = in_data[63:56];
  assign in_depth = in_data[55:40];
  assign in_y = in_data[39:20];
  assign in_x = in_data[19:0];

  // SEL1 bound compares
  logic [CASCADES-1:0] contains;

  always_comb begin
    for (int cascade = 0; cascade < CASCADES; cascade++) begin
      contains[cascade] = (in_x >= active_config[cascade].x0)
                        & (in_x < active_config[cascade].x1)
                        & (in_y >= active_config[cascade].y0)
                        & (in_y < active_config[cascade].y1);
    end
  end

  logic                sel1_valid;
  logic [CASCADES-1:0] sel1_contains;
  logic [7:0]          sel1_tag;
  logic [15:0]         sel1_depth;
  logic [19:0]         sel1_x;
  logic [19:0]         sel1_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel1_valid <= 1'b0;
    end else if (advance) begin
      sel1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    sel1_contains <= contains;
    sel1_tag <= in_tag;
    sel1_depth <= in_depth;
    sel1_x <= in_x;
    sel1_y <= in_y;
  end

  // SEL2 innermost cascade
  logic [1:0]       cascade_index;
  logic             in_cascade;
  logic [19:0]      bound_x0;
  logic [19:0]      bound_x1;
  logic [19:0]      bound_y0;
  logic [19:0]      bound_y1;
  logic [3:0][19:0] distance;

  always_comb begin
    casez (sel1_contains)
      4'b???1: cascade_index = 2'd0;
      4'b??10: cascade_index = 2'd1;
      4'b?100: cascade_index = 2'd2;
      default: cascade_index = 2'd3;
    endcase
  end

  assign in_cascade = |sel1_contains;
  assign bound_x0 = active_config[cascade_index].x0;
  assign bound_x1 = active_config[cascade_index].x1;
  assign bound_y0 = active_config[cascade_index].y0;
  assign bound_y1 = active_config[cascade_index].y1;

  // Edge distances, all non-negative inside the cascade
  assign distance[0] = sel1_x - bound_x0;
  assign distance[1] = bound_x1 - sel1_x - 20'd1;
  assign distance[2] = sel1_y - bound_y0;
  assign distance[3] = bound_y1 - sel1_y - 20'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= sel1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    select_tag <= sel1_tag;
    select_depth <= sel1_depth;
    select_x <= sel1_x;
    select_y <= sel1_y;
    select_in_cascade <= in_cascade;
    select_cascade <= cascade_index;
    select_distance <= distance;
  end

  assign busy = sel1_valid | select_valid;

endmodule
