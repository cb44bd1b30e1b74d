// TAG register of one lane and its lookup in both tag tables. The register takes the
// lane's FP register with the two footprints reordered by layer group, so the compare
// and the banks behind it see group 0 first. Texels of the same x parity share their
// tile column and texels of the same y parity their tile row, so each group compares
// two tile columns and two tile rows against its sixteen tags and combines them per bank.
module tag_lookup import sampler_pkg::*; (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   advance,
  input  lane_fragment_t                         fragment,
  input  logic [GROUPS-1:0][SLOTS-1:0]           table_valid,
  input  logic [GROUPS-1:0][SLOTS-1:0][16:0]     table_key,
  output logic                                   valid,
  output logic [7:0]                             tag,
  output logic                                   in_cascade,
  output logic [7:0]                             blend_weight,
  output logic                                   selected_group,
  output logic [GROUPS-1:0]                      needed,
  output logic [GROUPS-1:0]                      cascade_high,
  output logic [GROUPS-1:0][1:0][7:0]            tile_x,
  output logic [GROUPS-1:0][1:0][7:0]            tile_y,
  output logic [GROUPS-1:0][BANKS-1:0][3:0]      block,
  output logic [GROUPS-1:0][BANKS-1:0][1:0]      texel,
  output logic [1:0][1:0]                        origin_odd,
  output logic [1:0][3:0][16:0]                  weight,
  output logic [1:0][15:0]                       reference,
  output logic [GROUPS-1:0][BANKS-1:0]           hit,
  output logic [GROUPS-1:0][BANKS-1:0][3:0]      slot
);

  // Footprints by group
  footprint_t [GROUPS-1:0] by_group;

  assign by_group[0] = fragment.selected.cascade[0] ? fragment.next : fragment.selected;
  assign by_group[1] = fragment.selected.cascade[0] ? fragment.selected : fragment.next;

  // TAG register
  always_ff @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else if (advance)
      valid <= fragment.valid;
  end

  logic data_clock;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (advance && fragment.valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    tag <= fragment.tag;
    in_cascade <= fragment.in_cascade;
    blend_weight <= fragment.blend_weight;
    selected_group <= fragment.selected.cascade[0];

    for (int g = 0; g < GROUPS; g++) begin
      needed[g] <= fragment.in_cascade && by_group[g].needed;
      cascade_high[g] <= by_group[g].cascade[1];
      tile_x[g][0] <= by_group[g].bank[0].tile_x;
      tile_x[g][1] <= by_group[g].bank[1].tile_x;
      tile_y[g][0] <= by_group[g].bank[0].tile_y;
      tile_y[g][1] <= by_group[g].bank[2].tile_y;
      for (int b = 0; b < BANKS; b++) begin
        block[g][b] <= {by_group[g].bank[b].block_y, by_group[g].bank[b].block_x};
        texel[g][b] <= by_group[g].bank[b].texel;
      end
    end

    origin_odd[0] <= {fragment.selected.origin_y_odd, fragment.selected.origin_x_odd};
    origin_odd[1] <= {fragment.next.origin_y_odd, fragment.next.origin_x_odd};
    weight[0] <= {fragment.selected.weight_11, fragment.selected.weight_01,
                  fragment.selected.weight_10, fragment.selected.weight_00};
    weight[1] <= {fragment.next.weight_11, fragment.next.weight_01,
                  fragment.next.weight_10, fragment.next.weight_00};
    reference[0] <= fragment.selected.reference;
    reference[1] <= fragment.next.reference;
  end

  // Tag compare
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0][SLOTS-1:0] column_match;
    logic [1:0][SLOTS-1:0] row_match;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      for (genvar e = 0; e < 2; e++) begin : g_parity
        assign column_match[e][s] = table_key[g][s][7:0] == tile_x[g][e];
        assign row_match[e][s] = table_valid[g][s]
                              && table_key[g][s][16:8] == {cascade_high[g], tile_y[g][e]};
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [SLOTS-1:0] match;

      assign match = column_match[b % 2] & row_match[b / 2];
      assign hit[g][b] = |match;

      // At most one slot holds a tile, so the slot number is an OR of the matches
      always_comb begin
        slot[g][b] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (match[s])
            slot[g][b] = slot[g][b] | 4'(s);
        end
      end
    end
  end

endmodule
