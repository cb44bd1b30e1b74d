// Depth compares and bilinear lit sums of one lane. The compares run on the aligned
// footprints at the end of XBAR, so the CMP register holds one lit bit per texel and
// the CMP stage is left with the two sums of four weights.
module depth_filter (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [7:0]            in_tag,
  input  logic                  in_in_cascade,
  input  logic [7:0]            in_blend_weight,
  input  logic [1:0]            in_needed,
  input  logic [1:0][3:0][15:0] in_texel_depth,
  input  logic [1:0][3:0][16:0] in_weight,
  input  logic [1:0][15:0]      in_reference,
  output logic                  valid,
  output logic [7:0]            tag,
  output logic                  in_cascade,
  output logic [7:0]            blend_weight,
  output logic [1:0][16:0]      lit_sum
);

  // A footprint that was not read counts as shadowed, so its unread texels never
  // reach the sum
  logic [1:0][3:0] texel_lit;

  always_comb begin
    for (int footprint = 0; footprint < 2; footprint++) begin
      for (int position = 0; position < 4; position++) begin
        texel_lit[footprint][position] = in_needed[footprint]
          && in_texel_depth[footprint][position] >= in_reference[footprint];
      end
    end
  end

  // CMP register
  logic [1:0][3:0]       lit;
  logic [1:0][3:0][16:0] weight;
  logic                  data_clock;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= in_valid;
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    tag <= in_tag;
    in_cascade <= in_in_cascade;
    blend_weight <= in_blend_weight;
    lit <= texel_lit;
    weight <= in_weight;
  end

  // Lit sums
  always_comb begin
    for (int footprint = 0; footprint < 2; footprint++) begin
      lit_sum[footprint] = '0;
      for (int position = 0; position < 4; position++) begin
        if (lit[footprint][position])
          lit_sum[footprint] = lit_sum[footprint] + weight[footprint][position];
      end
    end
  end

endmodule
