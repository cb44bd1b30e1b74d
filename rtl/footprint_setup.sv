// Footprint setup, stage FP
//
// For the selected and the next cascade we form the footprint origin and
// fractions from the clamped texel coordinates, then the tile, block and
// texel of the one texel that each bank gives to the footprint, the four
// bilinear weights and the biased depth reference.
module footprint_setup import sampler_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the biases are read here
  input  sampler_config_t       active_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  transform_valid,
  input  logic [7:0]            transform_tag,
  input  logic [15:0]           transform_depth,
  input  logic                  transform_in_cascade,
  input  logic [1:0]            transform_cascade,
  input  logic [7:0]            transform_weight,
  input  logic [1:0][1:0][19:0] transform_coordinate,
  output lane_fragment_t        fp_out
);

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Cascade of each footprint
  logic [1:0][1:0] cascade;
  logic [1:0]      needed;

  assign cascade[0] = transform_cascade;
  assign cascade[1] = transform_cascade + 2'd1;
  assign needed[0] = transform_in_cascade;
  assign needed[1] = transform_in_cascade & (transform_weight != 8'd255);

  footprint_t [1:0] footprint;

  for (genvar index = 0; index < 2; index++) begin : g_footprint
    logic [1:0][11:0] origin;
    logic [1:0][11:0] origin_plus;
    logic [1:0][7:0]  fraction;
    logic [1:0][8:0]  inverse;
    logic [15:0]      bias;
    logic [17:0]      biased;
    footprint_t       shaped;

    // Origin and fraction of each axis
    // The origin is floor(coordinate - 0.5), held at 0 and at 4094 so that
    // the four texels always fall in four different banks.
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [20:0] shifted;

      assign shifted = {1'b0, transform_coordinate[index][axis]} - 21'd128;

      always_comb begin
        if (shifted[20]) begin
          origin[axis] = 12'd0;
          fraction[axis] = 8'd0;
        end else if (&shifted[19:8]) begin
          origin[axis] = 12'd4094;
          fraction[axis] = 8'd255;
        end else begin
          origin[axis] = shifted[19:8];
          fraction[axis] = shifted[7:0];
        end
      end

      assign origin_plus[axis] = origin[axis] + 12'd1;
      assign inverse[axis] = 9'd256 - {1'b0, fraction[axis]};
    end

    // Biased reference
    assign bias = active_config[cascade[index]].bias;
    assign biased = {2'b00, transform_depth} + {{2{bias[15]}}, bias};

    always_comb begin
      shaped.needed = needed[index];
      shaped.cascade = cascade[index];
      shaped.origin_x_odd = origin[0][0];
      shaped.origin_y_odd = origin[1][0];

      // Texel of each bank
      // Bank b holds the texel whose x parity is b[0] and y parity b[1], so
      // it takes the origin or the origin plus one on each axis.
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [11:1] texel_x;
        logic [11:1] texel_y;
        texel_x = (origin[0][0] == bank[0]) ? origin[0][11:1] : origin_plus[0][11:1];
        texel_y = (origin[1][0] == bank[1]) ? origin[1][11:1] : origin_plus[1][11:1];
        shaped.bank[bank].tile_x = texel_x[11:4];
        shaped.bank[bank].tile_y = texel_y[11:4];
        shaped.bank[bank].block_y = texel_y[3:2];
        shaped.bank[bank].block_x = texel_x[3:2];
        shaped.bank[bank].texel = {texel_y[1], texel_x[1]};
      end

      // Bilinear weights
      shaped.weight_00 = 17'(inverse[0]) * 17'(inverse[1]);
      shaped.weight_10 = 17'(fraction[0]) * 17'(inverse[1]);
      shaped.weight_01 = 17'(inverse[0]) * 17'(fraction[1]);
      shaped.weight_11 = 17'(fraction[0]) * 17'(fraction[1]);

      // Reference clamped to the D16 range
      if (biased[17]) begin
        shaped.reference = 16'd0;
      end else if (biased[16]) begin
        shaped.reference = 16'hffff;
      end else begin
        shaped.reference = biased[15:0];
      end
    end

    assign footprint[index] = shaped;
  end

  // FP register
  logic       fp_valid;
  logic [7:0] fp_tag;
  logic       fp_in_cascade;
  logic [7:0] fp_weight;
  footprint_t fp_selected;
  footprint_t fp_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_valid <= 1'b0;
    end else if (advance) begin
      fp_valid <= transform_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    fp_tag <= transform_tag;
    fp_in_cascade <= transform_in_cascade;
    fp_weight <= transform_weight;
    fp_selected <= footprint[0];
    fp_next <= footprint[1];
  end

  assign fp_out.valid = fp_valid;
  assign fp_out.tag = fp_tag;
  assign fp_out.in_cascade = fp_in_cascade;
  assign fp_out.blend_weight = fp_weight;
  assign fp_out.selected = fp_selected;
  assign fp_out.next = fp_next;

endmodule
