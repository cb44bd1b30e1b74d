// A newer release's RTL and release 1.1's on the same inputs, with the newer one at the
// ports and every output of both compared at each rising edge of either clock

// The newer release's prefix, given at build time (+define+LOCKSTEP_RELEASE=release12)
`ifndef LOCKSTEP_RELEASE
`define LOCKSTEP_RELEASE release31
`endif
`define LOCKSTEP_NAME(name) `LOCKSTEP_RELEASE``_``name
`define LOCKSTEP_TEXT(text) `"text`"

module shadow_sampler #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES*64-1:0]    frag_data,
  input  logic [LANES-1:0]       frag_valid,
  output logic [LANES-1:0]       frag_ready,
  output logic [LANES*16-1:0]    res_data,
  output logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0]       res_ready,
  input  logic [255:0]           fill_data,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  output logic [31:0]            miss_data,
  output logic                   miss_valid,
  input  logic                   miss_ready,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic [`LOCKSTEP_NAME(sampler_pkg)::SCAN_CHAINS-1:0] scan_in,
  output logic [`LOCKSTEP_NAME(sampler_pkg)::SCAN_CHAINS-1:0] scan_out
);

  localparam int    CHAINS = `LOCKSTEP_NAME(sampler_pkg)::SCAN_CHAINS;
  localparam string RELEASE = `LOCKSTEP_TEXT(`LOCKSTEP_RELEASE);

  if (release11_sampler_pkg::SCAN_CHAINS != CHAINS)
    $error("the two releases have different scan chain counts");

  `LOCKSTEP_NAME(shadow_sampler) #(
    .LANES (LANES)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .frag_data      (frag_data),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .fill_data      (fill_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .miss_data      (miss_data),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Release 1.1's outputs
  logic [LANES-1:0]    release11_frag_ready;
  logic [LANES*16-1:0] release11_res_data;
  logic [LANES-1:0]    release11_res_valid;
  logic                release11_fill_ready;
  logic [31:0]         release11_miss_data;
  logic                release11_miss_valid;
  logic [7:0]          release11_ring_out_data;
  logic                release11_ring_out_valid;
  logic [CHAINS-1:0]   release11_scan_out;

  release11_shadow_sampler #(
    .LANES (LANES)
  ) u_release11 (
    .clk            (clk),
    .rst_n          (rst_n),
    .frag_data      (frag_data),
    .frag_valid     (frag_valid),
    .frag_ready     (release11_frag_ready),
    .res_data       (release11_res_data),
    .res_valid      (release11_res_valid),
    .res_ready      (res_ready),
    .fill_data      (fill_data),
    .fill_valid     (fill_valid),
    .fill_ready     (release11_fill_ready),
    .miss_data      (release11_miss_data),
    .miss_valid     (release11_miss_valid),
    .miss_ready     (miss_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (release11_ring_out_data),
    .ring_out_valid (release11_ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (release11_scan_out)
  );

  // Comparison
  longint core_cycles = 0;
  longint ring_cycles = 0;
  string  difference = "";

  // Four-state compare, so an X on one side only is a difference too
`define LOCKSTEP_PORT(port) \
    if (difference == "" && release11_``port !== port) begin \
      difference = $sformatf("lockstep: %s differs at %s cycle %0d (%0t): release11 %h, %s %h", \
                             `"port`", clock, cycle, $realtime, release11_``port, RELEASE, port); \
      $fatal(1, "%s", difference); \
    end

  function automatic void compare(string clock, longint cycle);
    `LOCKSTEP_PORT(frag_ready)
    `LOCKSTEP_PORT(res_data)
    `LOCKSTEP_PORT(res_valid)
    `LOCKSTEP_PORT(fill_ready)
    `LOCKSTEP_PORT(miss_data)
    `LOCKSTEP_PORT(miss_valid)
    `LOCKSTEP_PORT(ring_out_data)
    `LOCKSTEP_PORT(ring_out_valid)
    `LOCKSTEP_PORT(scan_out)
  endfunction

`undef LOCKSTEP_PORT
`undef LOCKSTEP_NAME
`undef LOCKSTEP_TEXT

  always @(posedge clk) begin
    core_cycles++;
    compare("clk", core_cycles);
  end

  always @(posedge ring_clk) begin
    ring_cycles++;
    compare("ring_clk", ring_cycles);
  end

  // The bench's verdict must stay the last line of a passing log, so a pass is written
  // only to the summary file (+lockstep_summary=FILE). A difference is printed again last.
  final begin
    string summary_path;
    string run;
    string value;
    int    summary;

    run = $sformatf("LANES=%0d", LANES);
    if ($value$plusargs("test=%s", value))
      run = {run, " ", value};
    if ($value$plusargs("then=%s", value))
      run = {run, ", then ", value};
    if ($value$plusargs("seed=%s", value))
      run = {run, ", seed ", value};

    if (difference != "")
      $display("%s", difference);

    if ($value$plusargs("lockstep_summary=%s", summary_path)) begin
      summary = $fopen(summary_path, "a");
      if (difference != "")
        $fdisplay(summary, "fail %s: %s", run, difference);
      else
        $fdisplay(summary, "pass %s: %0d clk and %0d ring_clk cycles compared", run, core_cycles, ring_cycles);
      $fclose(summary);
    end
  end

endmodule
