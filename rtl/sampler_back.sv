// Shared back end of the shadow sampler, from the TAG register to the result ports
module sampler_back import sampler_pkg::*; #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       port_enable,
  input  logic                       scan_en,
  input  lane_fragment_t [LANES-1:0] fp_in,
  output logic                       advance,
  input  logic                       apply,
  output logic                       busy,
  input  logic [255:0]               fill_data,
  input  logic                       fill_valid,
  output logic                       fill_ready,
  output logic [31:0]                miss_data,
  output logic                       miss_valid,
  input  logic                       miss_ready,
  output logic [LANES*16-1:0]        res_data,
  output logic [LANES-1:0]           res_valid,
  input  logic [LANES-1:0]           res_ready
);

  // Tag tables
  logic [GROUPS-1:0][SLOTS-1:0]       table_valid;
  logic [GROUPS-1:0][SLOTS-1:0][16:0] table_key;
  logic [GROUPS-1:0][3:0]             victim;
  logic [GROUPS-1:0][SLOTS-1:0]       slot_in_use;
  logic [GROUPS-1:0][SLOTS-1:0]       slot_touch;

  // Miss handler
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

  for (genvar g = 0; g < GROUPS; g++) begin : g_table
    tag_table u_table (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .invalidate   (apply),
      .clear_enable (clear_enable && miss_group == 1'(g)),
      .clear_slot   (victim[g]),
      .write_enable (tag_write && handler_group == 1'(g)),
      .write_slot   (handler_slot),
      .write_key    (handler_key),
      .touch        (slot_touch[g]),
      .in_use       (slot_in_use[g]),
      .entry_valid  (table_valid[g]),
      .entry_key    (table_key[g]),
      .victim       (victim[g])
    );
  end

  // TAG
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
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      tag_hit;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] tag_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    tag_lookup u_lookup (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .advance        (advance),
      .fragment       (fp_in[lane]),
      .table_valid    (table_valid),
      .table_key      (table_key),
      .valid          (tag_valid[lane]),
      .tag            (tag_tag[lane]),
      .in_cascade     (tag_in_cascade[lane]),
      .blend_weight   (tag_blend_weight[lane]),
      .selected_group (tag_selected_group[lane]),
      .needed         (tag_needed[lane]),
      .cascade_high   (tag_cascade_high[lane]),
      .tile_x         (tag_tile_x[lane]),
      .tile_y         (tag_tile_y[lane]),
      .block          (tag_block[lane]),
      .texel          (tag_texel[lane]),
      .origin_odd     (tag_origin_odd[lane]),
      .weight         (tag_weight[lane]),
      .reference      (tag_reference[lane]),
      .hit            (tag_hit[lane]),
      .slot           (tag_slot[lane])
    );
  end

  // ADDR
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
  logic [LANES-1:0]                             result_leave;

  bank_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .apply              (apply),
    .tag_valid          (tag_valid),
    .tag_tag            (tag_tag),
    .tag_in_cascade     (tag_in_cascade),
    .tag_blend_weight   (tag_blend_weight),
    .tag_selected_group (tag_selected_group),
    .tag_needed         (tag_needed),
    .tag_cascade_high   (tag_cascade_high),
    .tag_tile_x         (tag_tile_x),
    .tag_tile_y         (tag_tile_y),
    .tag_block          (tag_block),
    .tag_texel          (tag_texel),
    .tag_origin_odd     (tag_origin_odd),
    .tag_weight         (tag_weight),
    .tag_reference      (tag_reference),
    .tag_hit            (tag_hit),
    .tag_slot           (tag_slot),
    .handler_idle       (handler_idle),
    .patch_enable       (tag_write),
    .patch_group        (handler_group),
    .patch_key          (handler_key),
    .patch_slot         (handler_slot),
    .fill_write         (fill_write),
    .miss_pending       (miss_pending),
    .miss_group         (miss_group),
    .miss_key           (miss_key),
    .slot_in_use        (slot_in_use),
    .slot_touch         (slot_touch),
    .result_leave       (result_leave),
    .advance            (advance),
    .valid              (addr_valid),
    .issue              (issue),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .tag                (addr_tag),
    .in_cascade         (addr_in_cascade),
    .blend_weight       (addr_blend_weight),
    .selected_group     (addr_selected_group),
    .needed             (addr_needed),
    .texel              (addr_texel),
    .use_held           (addr_use_held),
    .origin_odd         (addr_origin_odd),
    .weight             (addr_weight),
    .reference          (addr_reference)
  );

  miss_handler u_miss (
    .clk          (clk),
    .rst          (rst),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .miss_pending (miss_pending),
    .miss_group   (miss_group),
    .miss_key     (miss_key),
    .victim       (victim),
    .idle         (handler_idle),
    .clear_enable (clear_enable),
    .group        (handler_group),
    .slot         (handler_slot),
    .key          (handler_key),
    .tag_write    (tag_write),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .miss_data    (miss_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready)
  );

  // RD and RDQ
  logic [GROUPS-1:0][BANKS-1:0][63:0] read_word;
  logic [GROUPS-1:0][BANKS-1:0][63:0] held_word;

  tile_buffer u_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_beat    (fill_beat),
    .read_word    (read_word),
    .held_word    (held_word)
  );

  // Per lane from the texel select to the result port
  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  cmp_in_valid;
    logic [7:0]            cmp_in_tag;
    logic                  cmp_in_in_cascade;
    logic [7:0]            cmp_in_blend_weight;
    logic [1:0]            cmp_in_needed;
    logic [1:0][3:0][15:0] cmp_in_texel_depth;
    logic [1:0][3:0][16:0] cmp_in_weight;
    logic [1:0][15:0]      cmp_in_reference;
    logic                  fetch_busy;
    logic                  cmp_valid;
    logic [7:0]            cmp_tag;
    logic                  cmp_in_cascade;
    logic [7:0]            cmp_blend_weight;
    logic [1:0][16:0]      cmp_lit_sum;
    logic                  blend_valid;
    logic [15:0]           blend_result;

    fetch_crossbar u_crossbar (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .issue                (issue[lane]),
      .issue_tag            (addr_tag[lane]),
      .issue_in_cascade     (addr_in_cascade[lane]),
      .issue_blend_weight   (addr_blend_weight[lane]),
      .issue_selected_group (addr_selected_group[lane]),
      .issue_needed         (addr_needed[lane]),
      .issue_texel          (addr_texel[lane]),
      .issue_use_held       (addr_use_held[lane]),
      .issue_origin_odd     (addr_origin_odd[lane]),
      .issue_weight         (addr_weight[lane]),
      .issue_reference      (addr_reference[lane]),
      .read_word            (read_word),
      .held_word            (held_word),
      .valid                (cmp_in_valid),
      .tag                  (cmp_in_tag),
      .in_cascade           (cmp_in_in_cascade),
      .blend_weight         (cmp_in_blend_weight),
      .needed               (cmp_in_needed),
      .texel_depth          (cmp_in_texel_depth),
      .weight               (cmp_in_weight),
      .reference            (cmp_in_reference),
      .busy                 (fetch_busy)
    );

    depth_filter u_filter (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .in_valid        (cmp_in_valid),
      .in_tag          (cmp_in_tag),
      .in_in_cascade   (cmp_in_in_cascade),
      .in_blend_weight (cmp_in_blend_weight),
      .in_needed       (cmp_in_needed),
      .in_texel_depth  (cmp_in_texel_depth),
      .in_weight       (cmp_in_weight),
      .in_reference    (cmp_in_reference),
      .valid           (cmp_valid),
      .tag             (cmp_tag),
      .in_cascade      (cmp_in_cascade),
      .blend_weight    (cmp_blend_weight),
      .lit_sum         (cmp_lit_sum)
    );

    cascade_blend u_blend (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .in_valid        (cmp_valid),
      .in_tag          (cmp_tag),
      .in_in_cascade   (cmp_in_cascade),
      .in_blend_weight (cmp_blend_weight),
      .in_lit_sum      (cmp_lit_sum),
      .valid           (blend_valid),
      .result          (blend_result)
    );

    result_queue u_queue (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .port_enable (port_enable),
      .in_valid    (blend_valid),
      .in_result   (blend_result),
      .res_data    (res_data[16 * lane +: 16]),
      .res_valid   (res_valid[lane]),
      .res_ready   (res_ready[lane]),
      .leave       (result_leave[lane])
    );

    assign lane_busy[lane] = fetch_busy || cmp_valid || blend_valid;
  end

  assign busy = |tag_valid || |addr_valid || |lane_busy;

endmodule
