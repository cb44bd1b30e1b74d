// ADDR stage: the address register of every lane, the held word of every bank and the
// issue decision. The served set is built in lane order with a claimed word per bank,
// and a lane issues when it joins the set, no lane misses, the miss handler is idle and
// it has result credit. Any valid lane that does not issue raises the lockstep stall,
// and every input of that decision comes straight from registers.
module bank_scheduler import sampler_pkg::*; #(
  parameter int LANES = 2
) (
  input  logic                                            clk,
  input  logic                                            rst,
  input  logic                                            scan_en,
  input  logic                                            apply,

  // TAG register and lookup
  input  logic [LANES-1:0]                                tag_valid,
  input  logic [LANES-1:0][7:0]                           tag_tag,
  input  logic [LANES-1:0]                                tag_in_cascade,
  input  logic [LANES-1:0][7:0]                           tag_blend_weight,
  input  logic [LANES-1:0]                                tag_selected_group,
  input  logic [LANES-1:0][GROUPS-1:0]                    tag_needed,
  input  logic [LANES-1:0][GROUPS-1:0]                    tag_cascade_high,
  input  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]          tag_tile_x,
  input  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]          tag_tile_y,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0]    tag_block,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][1:0]    tag_texel,
  input  logic [LANES-1:0][1:0][1:0]                      tag_origin_odd,
  input  logic [LANES-1:0][1:0][3:0][16:0]                tag_weight,
  input  logic [LANES-1:0][1:0][15:0]                     tag_reference,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]         tag_hit,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0]    tag_slot,

  // Miss handler
  input  logic                                            handler_idle,
  input  logic                                            patch_enable,
  input  logic                                            patch_group,
  input  logic [16:0]                                     patch_key,
  input  logic [3:0]                                      patch_slot,
  input  logic [GROUPS-1:0]                               fill_write,
  output logic                                            miss_pending,
  output logic                                            miss_group,
  output logic [16:0]                                     miss_key,
  output logic [GROUPS-1:0][SLOTS-1:0]                    slot_in_use,
  output logic [GROUPS-1:0][SLOTS-1:0]                    slot_touch,

  // Result credit
  input  logic [LANES-1:0]                                result_leave,

  // Stall and issue
  output logic                                            advance,
  output logic [LANES-1:0]                                valid,
  output logic [LANES-1:0]                                issue,
  output logic [GROUPS-1:0][BANKS-1:0]                    read_enable,
  output logic [GROUPS-1:0][BANKS-1:0][7:0]               read_address,

  // Address register toward RD
  output logic [LANES-1:0][7:0]                           tag,
  output logic [LANES-1:0]                                in_cascade,
  output logic [LANES-1:0][7:0]                           blend_weight,
  output logic [LANES-1:0]                                selected_group,
  output logic [LANES-1:0][GROUPS-1:0]                    needed,
  output logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][1:0]    texel,
  output logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]         use_held,
  output logic [LANES-1:0][1:0][1:0]                      origin_odd,
  output logic [LANES-1:0][1:0][3:0][16:0]                weight,
  output logic [LANES-1:0][1:0][15:0]                     reference
);

  logic [LANES-1:0][GROUPS-1:0]                 cascade_high;
  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]       tile_x;
  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]       tile_y;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] block;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      hit;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] slot;

  logic [GROUPS-1:0][BANKS-1:0]                 held_valid;
  logic [GROUPS-1:0][BANKS-1:0][7:0]            held_word;
  logic [LANES-1:0][3:0]                        credit;

  // Address register
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else if (advance)
      valid <= tag_valid;
    else
      valid <= valid & ~issue;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                              entry_clock;
    logic                              lookup_clock;
    logic [7:0]                        entry_tag;
    logic                              entry_in_cascade;
    logic [7:0]                        entry_blend_weight;
    logic                              entry_selected_group;
    logic [GROUPS-1:0]                 entry_needed;
    logic [GROUPS-1:0]                 entry_cascade_high;
    logic [GROUPS-1:0][1:0][7:0]       entry_tile_x;
    logic [GROUPS-1:0][1:0][7:0]       entry_tile_y;
    logic [GROUPS-1:0][BANKS-1:0][3:0] entry_block;
    logic [GROUPS-1:0][BANKS-1:0][1:0] entry_texel;
    logic [1:0][1:0]                   entry_origin_odd;
    logic [1:0][3:0][16:0]             entry_weight;
    logic [1:0][15:0]                  entry_reference;
    logic [GROUPS-1:0][BANKS-1:0]      entry_hit;
    logic [GROUPS-1:0][BANKS-1:0][3:0] entry_slot;
    logic [GROUPS-1:0][BANKS-1:0]      patch_match;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (advance && tag_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tag <= tag_tag[lane];
      entry_in_cascade <= tag_in_cascade[lane];
      entry_blend_weight <= tag_blend_weight[lane];
      entry_selected_group <= tag_selected_group[lane];
      entry_needed <= tag_needed[lane];
      entry_cascade_high <= tag_cascade_high[lane];
      entry_tile_x <= tag_tile_x[lane];
      entry_tile_y <= tag_tile_y[lane];
      entry_block <= tag_block[lane];
      entry_texel <= tag_texel[lane];
      entry_origin_odd <= tag_origin_odd[lane];
      entry_weight <= tag_weight[lane];
      entry_reference <= tag_reference[lane];
    end

    // The miss handler writes the filled slot into every bank entry of its tile
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assign patch_match[g][b] = patch_enable
                                && patch_group == 1'(g)
                                && patch_key == {entry_cascade_high[g],
                                                 entry_tile_y[g][b / 2],
                                                 entry_tile_x[g][b % 2]};
      end
    end

    clock_gate u_lookup_gate (
      .clk       (clk),
      .enable    ((advance && tag_valid[lane]) || patch_enable),
      .scan_en   (scan_en),
      .gated_clk (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (advance) begin
            entry_hit[g][b] <= tag_hit[lane][g][b];
            entry_slot[g][b] <= tag_slot[lane][g][b];
          end else if (patch_match[g][b]) begin
            entry_hit[g][b] <= 1'b1;
            entry_slot[g][b] <= patch_slot;
          end
        end
      end
    end

    assign tag[lane] = entry_tag;
    assign in_cascade[lane] = entry_in_cascade;
    assign blend_weight[lane] = entry_blend_weight;
    assign selected_group[lane] = entry_selected_group;
    assign needed[lane] = entry_needed;
    assign cascade_high[lane] = entry_cascade_high;
    assign tile_x[lane] = entry_tile_x;
    assign tile_y[lane] = entry_tile_y;
    assign block[lane] = entry_block;
    assign texel[lane] = entry_texel;
    assign origin_odd[lane] = entry_origin_odd;
    assign weight[lane] = entry_weight;
    assign reference[lane] = entry_reference;
    assign hit[lane] = entry_hit;
    assign slot[lane] = entry_slot;
  end

  // Misses
  logic [LANES-1:0] lane_misses;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_misses[lane] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        lane_misses[lane] = lane_misses[lane] || (needed[lane][g] && !(&hit[lane][g]));
      end
    end
  end

  assign miss_pending = |(valid & lane_misses);

  // First missing tile in order of lane, selected before next cascade, then bank
  always_comb begin
    logic found;
    logic group;

    found = 1'b0;
    miss_group = 1'b0;
    miss_key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int footprint = 0; footprint < 2; footprint++) begin
        group = selected_group[lane] ^ 1'(footprint);
        for (int b = 0; b < BANKS; b++) begin
          if (!found && valid[lane] && needed[lane][group] && !hit[lane][group][b]) begin
            found = 1'b1;
            miss_group = group;
            miss_key = {cascade_high[lane][group], tile_y[lane][group][b / 2],
                        tile_x[lane][group][b % 2]};
          end
        end
      end
    end
  end

  // Served set
  logic [LANES-1:0]                            joins;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]     held_hit;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]     reads;
  logic [GROUPS-1:0][BANKS-1:0]                claimed;
  logic [GROUPS-1:0][BANKS-1:0][7:0]           claimed_word;

  always_comb begin
    logic       wants;
    logic [7:0] word;

    claimed = '0;
    claimed_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      joins[lane] = valid[lane];
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          word = {slot[lane][g][b], block[lane][g][b]};
          held_hit[lane][g][b] = needed[lane][g] && held_valid[g][b] && held_word[g][b] == word;
          wants = needed[lane][g] && !held_hit[lane][g][b];
          joins[lane] = joins[lane] && !(wants && claimed[g][b] && claimed_word[g][b] != word);
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          word = {slot[lane][g][b], block[lane][g][b]};
          reads[lane][g][b] = joins[lane] && needed[lane][g] && !held_hit[lane][g][b];
          claimed_word[g][b] = (reads[lane][g][b] && !claimed[g][b]) ? word : claimed_word[g][b];
          claimed[g][b] = claimed[g][b] || reads[lane][g][b];
        end
      end
    end
  end

  // Issue and stall
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    assign issue[lane] = joins[lane] && !miss_pending && handler_idle && credit[lane] != 4'd0;
  end

  assign advance = !(|(valid & ~issue));

  always_comb begin
    read_enable = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_enable = read_enable | (reads[lane] & {GROUPS * BANKS{issue[lane]}});
    end
  end

  assign read_address = claimed_word;

  // A lane takes the held register when another lane reads a new word of that bank
  for (genvar lane = 0; lane < LANES; lane++) begin : g_held_select
    assign use_held[lane] = held_hit[lane] & read_enable;
  end

  // Held words
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (rst || apply)
          held_valid[g][b] <= 1'b0;
        else if (read_enable[g][b])
          held_valid[g][b] <= 1'b1;
        else if (fill_write[g])
          held_valid[g][b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (read_enable[g][b])
          held_word[g][b] <= read_address[g][b];
      end
    end
  end

  // Result credit
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst)
        credit[lane] <= 4'd8;
      else
        credit[lane] <= credit[lane] + 4'(result_leave[lane]) - 4'(issue[lane]);
    end
  end

  // Slot use for the victim choice and the LRU order
  always_comb begin
    slot_in_use = '0;
    slot_touch = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (needed[lane][g] && hit[lane][g][b] && slot[lane][g][b] == 4'(s)) begin
              slot_in_use[g][s] = slot_in_use[g][s] || valid[lane];
              slot_touch[g][s] = slot_touch[g][s] || issue[lane];
            end
          end
        end
      end
    end
  end

endmodule
