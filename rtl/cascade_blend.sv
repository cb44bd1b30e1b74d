// BLEND stage of one lane: the two lit sums mixed by the blend weight and rounded
module cascade_blend (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [7:0]       in_tag,
  input  logic             in_in_cascade,
  input  logic [7:0]       in_blend_weight,
  input  logic [1:0][16:0] in_lit_sum,
  output logic             valid,
  output logic [15:0]      result
);

  // Weight 255 stands for a full 256, so a fragment outside the band takes only the
  // selected cascade. The shares are formed ahead of the BLEND register to keep the
  // multiplies at the start of the stage.
  logic [8:0] in_share;

  assign in_share = (in_blend_weight == 8'd255) ? 9'd256 : {1'b0, in_blend_weight};

  // BLEND register
  logic [7:0]       tag;
  logic             in_cascade;
  logic [8:0]       selected_share;
  logic [8:0]       next_share;
  logic [1:0][16:0] lit_sum;
  logic             data_clock;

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
    selected_share <= in_share;
    next_share <= 9'(9'd256 - in_share);
    lit_sum <= in_lit_sum;
  end

  // Blend and rounding
  logic [24:0] selected_part;
  logic [24:0] next_part;
  logic [24:0] mix;
  // The low 24 bits of the scaled sum are the fraction that the rounding drops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  lit;

  assign selected_part = lit_sum[0] * selected_share;
  assign next_part = lit_sum[1] * next_share;
  assign mix = selected_part + next_part;
  assign scaled = mix * 32'd255 + 32'd8388608;
  assign lit = in_cascade ? scaled[31:24] : 8'd255;
  assign result = {tag, lit};

endmodule
