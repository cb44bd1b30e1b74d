// Fetch path of one lane from the bank read to the aligned footprints. The lane's
// fields follow the read through the RD and RDQ registers. In RDQ each bank gives the
// lane one texel, from the held register when the lane's word was the held one and
// another lane read that bank in the same cycle, else from the read register. In XBAR
// the texels are swapped from group order into selected and next cascade, and each
// footprint's four banks are put in texel order by its origin parity.
module fetch_crossbar import sampler_pkg::*; (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Address register
  input  logic                                issue,
  input  logic [7:0]                          issue_tag,
  input  logic                                issue_in_cascade,
  input  logic [7:0]                          issue_blend_weight,
  input  logic                                issue_selected_group,
  input  logic [GROUPS-1:0]                   issue_needed,
  input  logic [GROUPS-1:0][BANKS-1:0][1:0]   issue_texel,
  input  logic [GROUPS-1:0][BANKS-1:0]        issue_use_held,
  input  logic [1:0][1:0]                     issue_origin_odd,
  input  logic [1:0][3:0][16:0]               issue_weight,
  input  logic [1:0][15:0]                    issue_reference,

  // Bank registers
  input  logic [GROUPS-1:0][BANKS-1:0][63:0]  read_word,
  input  logic [GROUPS-1:0][BANKS-1:0][63:0]  held_word,

  // Toward CMP, footprint 0 is the selected cascade and 1 the next
  output logic                                valid,
  output logic [7:0]                          tag,
  output logic                                in_cascade,
  output logic [7:0]                          blend_weight,
  output logic [1:0]                          needed,
  output logic [1:0][3:0][15:0]               texel_depth,
  output logic [1:0][3:0][16:0]               weight,
  output logic [1:0][15:0]                    reference,
  output logic                                busy
);

  // RD register
  logic                              rd_valid;
  logic [7:0]                        rd_tag;
  logic                              rd_in_cascade;
  logic [7:0]                        rd_blend_weight;
  logic                              rd_selected_group;
  logic [GROUPS-1:0]                 rd_needed;
  logic [GROUPS-1:0][BANKS-1:0][1:0] rd_texel;
  logic [GROUPS-1:0][BANKS-1:0]      rd_use_held;
  logic [1:0][1:0]                   rd_origin_odd;
  logic [1:0][3:0][16:0]             rd_weight;
  logic [1:0][15:0]                  rd_reference;
  logic                              rd_clock;

  always_ff @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= issue;
  end

  clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (rd_clock)
  );

  always_ff @(posedge rd_clock) begin
    rd_tag <= issue_tag;
    rd_in_cascade <= issue_in_cascade;
    rd_blend_weight <= issue_blend_weight;
    rd_selected_group <= issue_selected_group;
    rd_needed <= issue_needed;
    rd_texel <= issue_texel;
    rd_use_held <= issue_use_held;
    rd_origin_odd <= issue_origin_odd;
    rd_weight <= issue_weight;
    rd_reference <= issue_reference;
  end

  // RDQ register
  logic                              rdq_valid;
  logic [7:0]                        rdq_tag;
  logic                              rdq_in_cascade;
  logic [7:0]                        rdq_blend_weight;
  logic                              rdq_selected_group;
  logic [GROUPS-1:0]                 rdq_needed;
  logic [GROUPS-1:0][BANKS-1:0][1:0] rdq_texel;
  logic [GROUPS-1:0][BANKS-1:0]      rdq_use_held;
  logic [1:0][1:0]                   rdq_origin_odd;
  logic [1:0][3:0][16:0]             rdq_weight;
  logic [1:0][15:0]                  rdq_reference;
  logic                              rdq_clock;

  always_ff @(posedge clk) begin
    if (rst)
      rdq_valid <= 1'b0;
    else
      rdq_valid <= rd_valid;
  end

  clock_gate u_rdq_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (rdq_clock)
  );

  always_ff @(posedge rdq_clock) begin
    rdq_tag <= rd_tag;
    rdq_in_cascade <= rd_in_cascade;
    rdq_blend_weight <= rd_blend_weight;
    rdq_selected_group <= rd_selected_group;
    rdq_needed <= rd_needed;
    rdq_texel <= rd_texel;
    rdq_use_held <= rd_use_held;
    rdq_origin_odd <= rd_origin_odd;
    rdq_weight <= rd_weight;
    rdq_reference <= rd_reference;
  end

  // Texel select
  logic [GROUPS-1:0][BANKS-1:0][15:0] bank_texel;

  always_comb begin
    logic [63:0] word;

    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        word = rdq_use_held[g][b] ? held_word[g][b] : read_word[g][b];
        bank_texel[g][b] = word[16 * rdq_texel[g][b] +: 16];
      end
    end
  end

  // XBAR register
  logic                               xbar_valid;
  logic [7:0]                         xbar_tag;
  logic                               xbar_in_cascade;
  logic [7:0]                         xbar_blend_weight;
  logic                               xbar_selected_group;
  logic [GROUPS-1:0]                  xbar_needed;
  logic [GROUPS-1:0][BANKS-1:0][15:0] xbar_texel;
  logic [1:0][1:0]                    xbar_origin_odd;
  logic [1:0][3:0][16:0]              xbar_weight;
  logic [1:0][15:0]                   xbar_reference;
  logic                               xbar_clock;

  always_ff @(posedge clk) begin
    if (rst)
      xbar_valid <= 1'b0;
    else
      xbar_valid <= rdq_valid;
  end

  clock_gate u_xbar_gate (
    .clk       (clk),
    .enable    (rdq_valid),
    .scan_en   (scan_en),
    .gated_clk (xbar_clock)
  );

  always_ff @(posedge xbar_clock) begin
    xbar_tag <= rdq_tag;
    xbar_in_cascade <= rdq_in_cascade;
    xbar_blend_weight <= rdq_blend_weight;
    xbar_selected_group <= rdq_selected_group;
    xbar_needed <= rdq_needed;
    xbar_texel <= bank_texel;
    xbar_origin_odd <= rdq_origin_odd;
    xbar_weight <= rdq_weight;
    xbar_reference <= rdq_reference;
  end

  // Group swap and parity alignment: texel (i, j) of a footprint lies in bank
  // {j ^ origin_y_odd, i ^ origin_x_odd} of its group
  always_comb begin
    logic group;

    for (int footprint = 0; footprint < 2; footprint++) begin
      group = xbar_selected_group ^ 1'(footprint);
      needed[footprint] = xbar_needed[group];
      for (int position = 0; position < 4; position++) begin
        texel_depth[footprint][position] =
          xbar_texel[group][2'(position) ^ xbar_origin_odd[footprint]];
      end
    end
  end

  assign valid = xbar_valid;
  assign tag = xbar_tag;
  assign in_cascade = xbar_in_cascade;
  assign blend_weight = xbar_blend_weight;
  assign weight = xbar_weight;
  assign reference = xbar_reference;
  assign busy = rd_valid || rdq_valid || xbar_valid;

endmodule
