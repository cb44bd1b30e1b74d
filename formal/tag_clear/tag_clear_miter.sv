// Tag tables, lookups, scheduler and miss handler of sampler_back, wired as there. MODE 0 is
// the release, 1 the survivor (table 0's clear compares 1 with 0), 2 a control that must
// differ: table 0 loses its tag write.
module tag_clear_control import sampler_pkg::*; #(
  parameter int LANES = 2,
  parameter int MODE = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       port_enable,
  input  logic                       apply,
  input  lane_fragment_t [LANES-1:0] fp_in,
  input  logic [LANES-1:0][1:0]      fp_compare,
  input  logic [255:0]               fill_data,
  input  logic                       fill_valid,
  input  logic                       miss_ready,
  input  logic [LANES-1:0]           result_leave,
  output logic [2047:0]              observed
);
  logic scan_en;
  assign scan_en = 1'b0;

  logic [GROUPS-1:0][SLOTS-1:0]       table_valid;
  logic [GROUPS-1:0][SLOTS-1:0][16:0] table_key;
  logic [GROUPS-1:0][3:0]             victim;
  logic [GROUPS-1:0][SLOTS-1:0]       slot_in_use;
  logic [GROUPS-1:0][SLOTS-1:0]       slot_touch;
  logic         handler_idle;
  logic         clear_enable;
  logic         handler_group;
  logic [3:0]   handler_slot;
  logic [16:0]  handler_key;
  logic         tag_write;
  logic [GROUPS-1:0] fill_write;
  logic [7:0]   fill_address;
  logic [255:0] fill_beat;
  logic         miss_pending;
  logic         miss_group;
  logic [16:0]  miss_key;
  logic         advance;
  logic         fill_ready;
  logic [31:0]  miss_data;
  logic         miss_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_table
    logic clear_group;
    logic write_group;
    assign clear_group = (MODE == 1 && g == 0) ? (1'b1 == 1'(g)) : (miss_group == 1'(g));
    assign write_group = (MODE == 2 && g == 0) ? 1'b0 : (handler_group == 1'(g));
    tag_table u_table (
      .clk (clk), .rst (rst), .scan_en (scan_en), .invalidate (apply),
      .clear_enable (clear_enable && clear_group), .clear_slot (victim[g]),
      .write_enable (tag_write && write_group), .write_slot (handler_slot),
      .write_key (handler_key), .touch (slot_touch[g]), .in_use (slot_in_use[g]),
      .entry_valid (table_valid[g]), .entry_key (table_key[g]), .victim (victim[g])
    );
  end

  logic [LANES-1:0]                             tag_valid;
  logic [LANES-1:0][7:0]                        tag_tag;
  logic [LANES-1:0]                             tag_in_cascade;
  logic [LANES-1:0][7:0]                        tag_blend_weight;
  logic [LANES-1:0]                             tag_selected_group;
  logic [LANES-1:0][GROUPS-1:0]                 tag_needed;
  logic [LANES-1:0][GROUPS-1:0]                 tag_cascade_high;
  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]       tag_tile_x;
  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]       tag_tile_y;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] tag_block;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][1:0] tag_texel;
  logic [LANES-1:0][1:0][1:0]                   tag_origin_odd;
  logic [LANES-1:0][1:0][3:0][16:0]             tag_weight;
  logic [LANES-1:0][1:0][15:0]                  tag_reference;
  logic [LANES-1:0][1:0]                        tag_compare;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      tag_hit;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] tag_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    tag_lookup u_lookup (
      .clk (clk), .rst (rst), .scan_en (scan_en), .advance (advance),
      .fragment (fp_in[lane]), .fragment_compare (fp_compare[lane]),
      .table_valid (table_valid), .table_key (table_key),
      .valid (tag_valid[lane]), .tag (tag_tag[lane]), .in_cascade (tag_in_cascade[lane]),
      .blend_weight (tag_blend_weight[lane]), .selected_group (tag_selected_group[lane]),
      .needed (tag_needed[lane]), .cascade_high (tag_cascade_high[lane]),
      .tile_x (tag_tile_x[lane]), .tile_y (tag_tile_y[lane]), .block (tag_block[lane]),
      .texel (tag_texel[lane]), .origin_odd (tag_origin_odd[lane]), .weight (tag_weight[lane]),
      .reference (tag_reference[lane]), .compare (tag_compare[lane]),
      .hit (tag_hit[lane]), .slot (tag_slot[lane])
    );
  end

  logic [LANES-1:0]                             addr_valid;
  logic [LANES-1:0]                             issue;
  logic [GROUPS-1:0][BANKS-1:0]                 read_enable;
  logic [GROUPS-1:0][BANKS-1:0][7:0]            read_address;
  logic [LANES-1:0][7:0]                        addr_tag;
  logic [LANES-1:0]                             addr_in_cascade;
  logic [LANES-1:0][7:0]                        addr_blend_weight;
  logic [LANES-1:0]                             addr_selected_group;
  logic [LANES-1:0][GROUPS-1:0]                 addr_needed;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][1:0] addr_texel;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      addr_use_held;
  logic [LANES-1:0][1:0][1:0]                   addr_origin_odd;
  logic [LANES-1:0][1:0][3:0][16:0]             addr_weight;
  logic [LANES-1:0][1:0][15:0]                  addr_reference;
  logic [LANES-1:0][1:0]                        addr_compare;

  bank_scheduler #(.LANES (LANES)) u_scheduler (
    .clk (clk), .rst (rst), .scan_en (scan_en), .apply (apply),
    .tag_valid (tag_valid), .tag_tag (tag_tag), .tag_in_cascade (tag_in_cascade),
    .tag_blend_weight (tag_blend_weight), .tag_selected_group (tag_selected_group),
    .tag_needed (tag_needed), .tag_cascade_high (tag_cascade_high),
    .tag_tile_x (tag_tile_x), .tag_tile_y (tag_tile_y), .tag_block (tag_block),
    .tag_texel (tag_texel), .tag_origin_odd (tag_origin_odd), .tag_weight (tag_weight),
    .tag_reference (tag_reference), .tag_compare (tag_compare), .tag_hit (tag_hit),
    .tag_slot (tag_slot), .handler_idle (handler_idle), .patch_enable (tag_write),
    .patch_group (handler_group), .patch_key (handler_key), .patch_slot (handler_slot),
    .fill_write (fill_write), .miss_pending (miss_pending), .miss_group (miss_group),
    .miss_key (miss_key), .slot_in_use (slot_in_use), .slot_touch (slot_touch),
    .result_leave (result_leave), .advance (advance), .valid (addr_valid), .issue (issue),
    .read_enable (read_enable), .read_address (read_address), .tag (addr_tag),
    .in_cascade (addr_in_cascade), .blend_weight (addr_blend_weight),
    .selected_group (addr_selected_group), .needed (addr_needed), .texel (addr_texel),
    .use_held (addr_use_held), .origin_odd (addr_origin_odd), .weight (addr_weight),
    .reference (addr_reference), .compare (addr_compare)
  );

  miss_handler u_miss (
    .clk (clk), .rst (rst), .port_enable (port_enable), .scan_en (scan_en),
    .miss_pending (miss_pending), .miss_group (miss_group), .miss_key (miss_key),
    .victim (victim), .idle (handler_idle), .clear_enable (clear_enable),
    .group (handler_group), .slot (handler_slot), .key (handler_key), .tag_write (tag_write),
    .fill_write (fill_write), .fill_address (fill_address), .fill_beat (fill_beat),
    .fill_data (fill_data), .fill_valid (fill_valid), .fill_ready (fill_ready),
    .miss_data (miss_data), .miss_valid (miss_valid), .miss_ready (miss_ready)
  );

  // Everything that leaves this cut toward the banks, the lanes, busy and the L1 ports
  assign observed = 2048'({advance, tag_valid, addr_valid, issue, read_enable, read_address,
                          addr_tag, addr_in_cascade, addr_blend_weight, addr_selected_group,
                          addr_needed, addr_texel, addr_use_held, addr_origin_odd, addr_weight,
                          addr_reference, addr_compare, fill_write, fill_address, fill_beat,
                          fill_ready, miss_data, miss_valid});
endmodule

module tag_clear_miter import sampler_pkg::*; #(
  parameter int LANES = 2,
  parameter int MODE = 1,
  parameter bit HELPERS = 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       port_enable,
  input  logic                       apply,
  input  lane_fragment_t [LANES-1:0] fp_in,
  input  logic [LANES-1:0][1:0]      fp_compare,
  input  logic [255:0]               fill_data,
  input  logic                       fill_valid,
  input  logic                       miss_ready,
  input  logic [LANES-1:0]           result_leave
);
  logic [2047:0] reference_observed;
  logic [2047:0] mutant_observed;

  tag_clear_control #(.LANES (LANES), .MODE (0)) u_reference (
    .clk, .rst, .port_enable, .apply, .fp_in, .fp_compare, .fill_data, .fill_valid,
    .miss_ready, .result_leave, .observed (reference_observed));

  tag_clear_control #(.LANES (LANES), .MODE (MODE)) u_mutant (
    .clk, .rst, .port_enable, .apply, .fp_in, .fp_compare, .fill_data, .fill_valid,
    .miss_ready, .result_leave, .observed (mutant_observed));

  always_comb
    assert (mutant_observed == reference_observed);

  // Helpers: every register alike, apart from table 0's valid bit of the slot that a
  // group 0 fill owns, and a busy handler always has a valid lane in ADDR
  logic [SLOTS-1:0] owned;
  assign owned = (u_reference.u_miss.state != 2'd0 && u_reference.u_miss.group == 1'b0)
               ? SLOTS'(1) << u_reference.u_miss.slot : '0;
  always_comb if (HELPERS) begin
    assert (u_reference.u_miss.state == 2'd0 || |u_reference.u_scheduler.valid);
    assert (u_reference.u_miss.state != 2'd3);
    assert ((u_mutant.g_table[0].u_table.entry_valid & ~owned) == (u_reference.g_table[0].u_table.entry_valid & ~owned));
    assert (u_mutant.g_table[1].u_table.entry_valid == u_reference.g_table[1].u_table.entry_valid);
    assert (u_mutant.g_table[0].u_table.later == u_reference.g_table[0].u_table.later);
    assert (u_mutant.g_table[0].u_table.g_slot[0].stored_key == u_reference.g_table[0].u_table.g_slot[0].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[1].stored_key == u_reference.g_table[0].u_table.g_slot[1].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[2].stored_key == u_reference.g_table[0].u_table.g_slot[2].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[3].stored_key == u_reference.g_table[0].u_table.g_slot[3].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[4].stored_key == u_reference.g_table[0].u_table.g_slot[4].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[5].stored_key == u_reference.g_table[0].u_table.g_slot[5].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[6].stored_key == u_reference.g_table[0].u_table.g_slot[6].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[7].stored_key == u_reference.g_table[0].u_table.g_slot[7].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[8].stored_key == u_reference.g_table[0].u_table.g_slot[8].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[9].stored_key == u_reference.g_table[0].u_table.g_slot[9].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[10].stored_key == u_reference.g_table[0].u_table.g_slot[10].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[11].stored_key == u_reference.g_table[0].u_table.g_slot[11].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[12].stored_key == u_reference.g_table[0].u_table.g_slot[12].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[13].stored_key == u_reference.g_table[0].u_table.g_slot[13].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[14].stored_key == u_reference.g_table[0].u_table.g_slot[14].stored_key);
    assert (u_mutant.g_table[0].u_table.g_slot[15].stored_key == u_reference.g_table[0].u_table.g_slot[15].stored_key);
    assert (u_mutant.g_table[1].u_table.later == u_reference.g_table[1].u_table.later);
    assert (u_mutant.g_table[1].u_table.g_slot[0].stored_key == u_reference.g_table[1].u_table.g_slot[0].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[1].stored_key == u_reference.g_table[1].u_table.g_slot[1].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[2].stored_key == u_reference.g_table[1].u_table.g_slot[2].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[3].stored_key == u_reference.g_table[1].u_table.g_slot[3].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[4].stored_key == u_reference.g_table[1].u_table.g_slot[4].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[5].stored_key == u_reference.g_table[1].u_table.g_slot[5].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[6].stored_key == u_reference.g_table[1].u_table.g_slot[6].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[7].stored_key == u_reference.g_table[1].u_table.g_slot[7].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[8].stored_key == u_reference.g_table[1].u_table.g_slot[8].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[9].stored_key == u_reference.g_table[1].u_table.g_slot[9].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[10].stored_key == u_reference.g_table[1].u_table.g_slot[10].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[11].stored_key == u_reference.g_table[1].u_table.g_slot[11].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[12].stored_key == u_reference.g_table[1].u_table.g_slot[12].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[13].stored_key == u_reference.g_table[1].u_table.g_slot[13].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[14].stored_key == u_reference.g_table[1].u_table.g_slot[14].stored_key);
    assert (u_mutant.g_table[1].u_table.g_slot[15].stored_key == u_reference.g_table[1].u_table.g_slot[15].stored_key);
    assert (u_mutant.u_miss.state == u_reference.u_miss.state);
    assert (u_mutant.u_miss.group == u_reference.u_miss.group);
    assert (u_mutant.u_miss.key == u_reference.u_miss.key);
    assert (u_mutant.u_miss.slot == u_reference.u_miss.slot);
    assert (u_mutant.u_miss.request_valid == u_reference.u_miss.request_valid);
    assert (u_mutant.u_miss.fill_open == u_reference.u_miss.fill_open);
    assert (u_mutant.u_miss.beat_valid == u_reference.u_miss.beat_valid);
    assert (u_mutant.u_miss.beats_taken == u_reference.u_miss.beats_taken);
    assert (u_mutant.u_miss.beats_written == u_reference.u_miss.beats_written);
    assert (u_mutant.u_miss.fill_beat == u_reference.u_miss.fill_beat);
    assert (u_mutant.u_scheduler.valid == u_reference.u_scheduler.valid);
    assert (u_mutant.u_scheduler.held_valid == u_reference.u_scheduler.held_valid);
    assert (u_mutant.u_scheduler.credit == u_reference.u_scheduler.credit);
    assert (u_mutant.u_scheduler.g_held_group[0].g_held_bank[0].stored == u_reference.u_scheduler.g_held_group[0].g_held_bank[0].stored);
    assert (u_mutant.u_scheduler.g_held_group[0].g_held_bank[1].stored == u_reference.u_scheduler.g_held_group[0].g_held_bank[1].stored);
    assert (u_mutant.u_scheduler.g_held_group[0].g_held_bank[2].stored == u_reference.u_scheduler.g_held_group[0].g_held_bank[2].stored);
    assert (u_mutant.u_scheduler.g_held_group[0].g_held_bank[3].stored == u_reference.u_scheduler.g_held_group[0].g_held_bank[3].stored);
    assert (u_mutant.u_scheduler.g_held_group[1].g_held_bank[0].stored == u_reference.u_scheduler.g_held_group[1].g_held_bank[0].stored);
    assert (u_mutant.u_scheduler.g_held_group[1].g_held_bank[1].stored == u_reference.u_scheduler.g_held_group[1].g_held_bank[1].stored);
    assert (u_mutant.u_scheduler.g_held_group[1].g_held_bank[2].stored == u_reference.u_scheduler.g_held_group[1].g_held_bank[2].stored);
    assert (u_mutant.u_scheduler.g_held_group[1].g_held_bank[3].stored == u_reference.u_scheduler.g_held_group[1].g_held_bank[3].stored);
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_helpers
    always_comb if (HELPERS) begin
      assert (u_mutant.g_tag[lane].u_lookup.valid == u_reference.g_tag[lane].u_lookup.valid);
      assert (u_mutant.g_tag[lane].u_lookup.tag == u_reference.g_tag[lane].u_lookup.tag);
      assert (u_mutant.g_tag[lane].u_lookup.in_cascade == u_reference.g_tag[lane].u_lookup.in_cascade);
      assert (u_mutant.g_tag[lane].u_lookup.blend_weight == u_reference.g_tag[lane].u_lookup.blend_weight);
      assert (u_mutant.g_tag[lane].u_lookup.selected_group == u_reference.g_tag[lane].u_lookup.selected_group);
      assert (u_mutant.g_tag[lane].u_lookup.needed == u_reference.g_tag[lane].u_lookup.needed);
      assert (u_mutant.g_tag[lane].u_lookup.cascade_high == u_reference.g_tag[lane].u_lookup.cascade_high);
      assert (u_mutant.g_tag[lane].u_lookup.tile_x == u_reference.g_tag[lane].u_lookup.tile_x);
      assert (u_mutant.g_tag[lane].u_lookup.tile_y == u_reference.g_tag[lane].u_lookup.tile_y);
      assert (u_mutant.g_tag[lane].u_lookup.block == u_reference.g_tag[lane].u_lookup.block);
      assert (u_mutant.g_tag[lane].u_lookup.texel == u_reference.g_tag[lane].u_lookup.texel);
      assert (u_mutant.g_tag[lane].u_lookup.origin_odd == u_reference.g_tag[lane].u_lookup.origin_odd);
      assert (u_mutant.g_tag[lane].u_lookup.weight == u_reference.g_tag[lane].u_lookup.weight);
      assert (u_mutant.g_tag[lane].u_lookup.reference == u_reference.g_tag[lane].u_lookup.reference);
      assert (u_mutant.g_tag[lane].u_lookup.compare == u_reference.g_tag[lane].u_lookup.compare);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_tag == u_reference.u_scheduler.g_lane[lane].entry_tag);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_in_cascade == u_reference.u_scheduler.g_lane[lane].entry_in_cascade);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_blend_weight == u_reference.u_scheduler.g_lane[lane].entry_blend_weight);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_selected_group == u_reference.u_scheduler.g_lane[lane].entry_selected_group);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_needed == u_reference.u_scheduler.g_lane[lane].entry_needed);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_cascade_high == u_reference.u_scheduler.g_lane[lane].entry_cascade_high);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_tile_x == u_reference.u_scheduler.g_lane[lane].entry_tile_x);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_tile_y == u_reference.u_scheduler.g_lane[lane].entry_tile_y);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_block == u_reference.u_scheduler.g_lane[lane].entry_block);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_texel == u_reference.u_scheduler.g_lane[lane].entry_texel);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_origin_odd == u_reference.u_scheduler.g_lane[lane].entry_origin_odd);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_weight == u_reference.u_scheduler.g_lane[lane].entry_weight);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_reference == u_reference.u_scheduler.g_lane[lane].entry_reference);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_compare == u_reference.u_scheduler.g_lane[lane].entry_compare);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_hit == u_reference.u_scheduler.g_lane[lane].entry_hit);
      assert (u_mutant.u_scheduler.g_lane[lane].entry_slot == u_reference.u_scheduler.g_lane[lane].entry_slot);
    end
  end
endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = enable || scan_en;
endmodule
