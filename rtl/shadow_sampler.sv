// Cascaded shadow-map sampler: LANES fragment lanes over a shared depth tile buffer.
// Each lane's front end selects the cascade and builds both footprints; the shared back
// end looks up tiles, reads the eight banks, filters and blends. The configuration
// arrives over a byte ring on its own clock and is committed to the core between fragments.
module shadow_sampler import sampler_pkg::*; #(
  parameter int LANES = 2
) (
  // West: shader core
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES*64-1:0]    frag_data,
  input  logic [LANES-1:0]       frag_valid,
  output logic [LANES-1:0]       frag_ready,
  output logic [LANES*16-1:0]    res_data,
  output logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0]       res_ready,

  // North: L1 texture cache
  input  logic [255:0]           fill_data,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  output logic [31:0]            miss_data,
  output logic                   miss_valid,
  input  logic                   miss_ready,

  // South: configuration ring and scan
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers
  logic core_enable;
  logic ring_enable;
  logic core_rst;

  reset_sync u_core_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .synced_n (core_enable)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .reset_n  (ring_rst_n),
    .synced_n (ring_enable)
  );

  assign core_rst = ~core_enable;

  // Configuration ring node
  sampler_config_t staging;
  logic            commit_request;
  logic            commit_acknowledge;

  config_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_port_enable   (ring_enable),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .staging            (staging),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge)
  );

  // Commit into the core
  sampler_config_t active_config;
  logic            accept_hold;
  logic            apply;
  logic            pipeline_empty;

  config_commit u_commit (
    .clk                (clk),
    .rst                (core_rst),
    .staging            (staging),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .pipeline_empty     (pipeline_empty),
    .accept_hold        (accept_hold),
    .apply              (apply),
    .active_config      (active_config)
  );

  // Lane front ends
  lane_fragment_t [LANES-1:0] front_fragment;
  logic [LANES-1:0]           front_busy;
  logic                       advance;
  logic                       back_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_front u_front (
      .clk           (clk),
      .rst           (core_rst),
      .port_enable   (core_enable),
      .scan_en       (scan_en),
      .frag_data     (frag_data[lane*64 +: 64]),
      .frag_valid    (frag_valid[lane]),
      .frag_ready    (frag_ready[lane]),
      .accept_hold   (accept_hold),
      .advance       (advance),
      .active_config (active_config),
      .fp_out        (front_fragment[lane]),
      .busy          (front_busy[lane])
    );
  end

  assign pipeline_empty = ~|front_busy & ~back_busy;

  // Shared back end
  sampler_back #(
    .LANES (LANES)
  ) u_back (
    .clk         (clk),
    .rst         (core_rst),
    .port_enable (core_enable),
    .scan_en     (scan_en),
    .fp_in       (front_fragment),
    .advance     (advance),
    .apply       (apply),
    .busy        (back_busy),
    .fill_data   (fill_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .miss_data   (miss_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
