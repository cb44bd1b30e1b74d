// Coordinate transform and blend weight, stages XF1 and XF2
//
// XF1 muxes the scales and offsets of the selected cascade and the next one
// and splits each of the four 20x12 multiplies into two 20x6 partial products
// on the low and high halves of the scale. It also reduces the four edge
// distances to their minimum. XF2 adds the partial products and the offset in
// one sum, truncates to 8 fraction bits, clamps and forms the blend weight.
module coord_transform import sampler_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // The bounds and bias are read in other stages
  input  sampler_config_t       active_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  select_valid,
  input  logic [7:0]            select_tag,
  input  logic [15:0]           select_depth,
  input  logic [19:0]           select_x,
  input  logic [19:0]           select_y,
  input  logic                  select_in_cascade,
  input  logic [1:0]            select_cascade,
  input  logic [3:0][19:0]      select_distance,
  output logic                  transform_valid,
  output logic [7:0]            transform_tag,
  output logic [15:0]           transform_depth,
  output logic                  transform_in_cascade,
  output logic [1:0]            transform_cascade,
  output logic [7:0]            transform_weight,
  output logic [1:0][1:0][19:0] transform_coordinate,
  output logic                  busy
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // XF1 parameters of the two cascades
  // Arrays are indexed [footprint][axis], with footprint 0 for the selected
  // cascade and 1 for the next, and axis 0 for x (u) and 1 for y (v).
  logic [1:0]            next_cascade;
  logic [1:0][1:0][11:0] scale;
  logic [1:0][1:0][23:0] offset;
  logic [1:0][19:0]      position;

  assign next_cascade = select_cascade + 2'd1;
  assign position[0] = select_x;
  assign position[1] = select_y;

  assign scale[0][0] = active_config[select_cascade].scale_x;
  assign scale[0][1] = active_config[select_cascade].scale_y;
  assign scale[1][0] = active_config[next_cascade].scale_x;
  assign scale[1][1] = active_config[next_cascade].scale_y;
  assign offset[0][0] = active_config[select_cascade].offset_x;
  assign offset[0][1] = active_config[select_cascade].offset_y;
  assign offset[1][0] = active_config[next_cascade].offset_x;
  assign offset[1][1] = active_config[next_cascade].offset_y;

  // XF1 partial products
  logic [1:0][1:0][25:0] partial_low;
  logic [1:0][1:0][25:0] partial_high;

  always_comb begin
    for (int footprint = 0; footprint < 2; footprint++) begin
      for (int axis = 0; axis < 2; axis++) begin
        partial_low[footprint][axis] = 26'(position[axis]) * 26'(scale[footprint][axis][5:0]);
        partial_high[footprint][axis] = 26'(position[axis]) * 26'(scale[footprint][axis][11:6]);
      end
    end
  end

  // XF1 minimum edge distance
  logic [19:0] distance_x;
  logic [19:0] distance_y;
  logic [19:0] edge_distance;

  assign distance_x = (select_distance[0] < select_distance[1]) ? select_distance[0] : select_distance[1];
  assign distance_y = (select_distance[2] < select_distance[3]) ? select_distance[2] : select_distance[3];
  assign edge_distance = (distance_x < distance_y) ? distance_x : distance_y;

  logic                  xf1_valid;
  logic [7:0]            xf1_tag;
  logic [15:0]           xf1_depth;
  logic                  xf1_in_cascade;
  logic [1:0]            xf1_cascade;
  logic [19:0]           xf1_distance;
  logic [19:0]           xf1_band;
  logic [15:0]           xf1_recip;
  logic [1:0][1:0][25:0] xf1_partial_low;
  logic [1:0][1:0][25:0] xf1_partial_high;
  logic [1:0][1:0][23:0] xf1_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      xf1_valid <= 1'b0;
    end else if (advance) begin
      xf1_valid <= select_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    xf1_tag <= select_tag;
    xf1_depth <= select_depth;
    xf1_in_cascade <= select_in_cascade;
    xf1_cascade <= select_cascade;
    xf1_distance <= edge_distance;
    xf1_band <= active_config[select_cascade].band;
    xf1_recip <= active_config[select_cascade].recip;
    xf1_partial_low <= partial_low;
    xf1_partial_high <= partial_high;
    xf1_offset <= offset;
  end

  // XF2 coordinates
  // The offset enters the sum shifted left by 9, so that the shift after the
  // sum truncates the product alone and the offset's integer value survives.
  logic [1:0][1:0][33:0] coordinate_sum;
  logic [1:0][1:0][19:0] coordinate;

  always_comb begin
    for (int footprint = 0; footprint < 2; footprint++) begin
      for (int axis = 0; axis < 2; axis++) begin
        coordinate_sum[footprint][axis] = 34'(xf1_partial_low[footprint][axis])
                                        + {2'b00, xf1_partial_high[footprint][axis], 6'd0}
                                        + {{1{xf1_offset[footprint][axis][23]}}, xf1_offset[footprint][axis], 9'd0};
        if (coordinate_sum[footprint][axis][33]) begin
          coordinate[footprint][axis] = 20'd0;
        end else if (|coordinate_sum[footprint][axis][32:29]) begin
          coordinate[footprint][axis] = 20'hfffff;
        end else begin
          coordinate[footprint][axis] = coordinate_sum[footprint][axis][28:9];
        end
      end
    end
  end

  // XF2 blend weight
  logic [19:0] ramp_product;
  logic [7:0]  ramp;
  logic [7:0]  weight;

  assign ramp_product = 20'((36'(xf1_distance) * 36'(xf1_recip)) >> 16);
  assign ramp = (|ramp_product[19:8]) ? 8'd255 : ramp_product[7:0];
  assign weight = (xf1_cascade == 2'd3 || xf1_distance >= xf1_band) ? 8'd255 : ramp;

  always_ff @(posedge clk) begin
    if (rst) begin
      transform_valid <= 1'b0;
    end else if (advance) begin
      transform_valid <= xf1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    transform_tag <= xf1_tag;
    transform_depth <= xf1_depth;
    transform_in_cascade <= xf1_in_cascade;
    transform_cascade <= xf1_cascade;
    transform_weight <= weight;
    transform_coordinate <= coordinate;
  end

  assign busy = xf1_valid | transform_valid;

endmodule
