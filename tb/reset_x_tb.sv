// Control outputs of the shadow sampler from an unknown start through both resets
`timescale 1ns/1ps

module reset_x_tb;
  import sampler_pkg::*;

  localparam int LANES = 2;
  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 5.0ns;
  localparam realtime RING_START = 1.37ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // Edges after the release from which the controls must be known, two synchronizer
  // edges and then the registers behind them
  localparam int CORE_KNOWN_EDGE = 4;
  localparam int RING_KNOWN_EDGE = 6;
  localparam int CORE_CHECK_CYCLES = 40;
  localparam int RING_CHECK_CYCLES = 8;

  // Ports
  logic                   clk = 1'b0;
  logic                   rst_n;
  logic [LANES*64-1:0]    frag_data;
  logic [LANES-1:0]       frag_valid;
  logic [LANES-1:0]       frag_ready;
  logic [LANES*16-1:0]    res_data;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_ready;
  logic [255:0]           fill_data;
  logic                   fill_valid;
  logic                   fill_ready;
  logic [31:0]            miss_data;
  logic                   miss_valid;
  logic                   miss_ready;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n;
  logic [7:0]             ring_in_data;
  logic                   ring_in_valid;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  shadow_sampler dut (.*);

  // Clocks
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Stimulus
  // Every data input stays unknown for the whole run, and so does every register of the
  // design until the resets reach it. Valid inputs are low and ready inputs high.
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    frag_data = 'x;
    frag_valid = '0;
    res_ready = '1;
    fill_data = 'x;
    fill_valid = 1'b0;
    miss_ready = 1'b1;
    ring_in_data = 'x;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    #0.2ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.3 * CORE_PERIOD);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(0.3 * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join
  end

  // Core controls
  // Sampled at the falling edge, away from the registers' own edge.
  int core_edges = 0;
  int core_checks = 0;
  int errors = 0;

  always @(posedge clk)
    if (core_released)
      core_edges <= core_edges + 1;

  always @(negedge clk) begin
    if (!core_released && rst_n === 1'b0 && {frag_ready, res_valid, fill_ready, miss_valid} !== '0) begin
      $display("RESET X ERROR at %0t: core controls not low in reset: frag_ready %b res_valid %b fill_ready %b miss_valid %b",
               $realtime, frag_ready, res_valid, fill_ready, miss_valid);
      errors++;
    end
    if (core_edges >= CORE_KNOWN_EDGE) begin
      core_checks++;
      if ($isunknown({frag_ready, res_valid, fill_ready, miss_valid})) begin
        $display("RESET X ERROR at %0t, edge %0d after rst_n: frag_ready %b res_valid %b fill_ready %b miss_valid %b",
                 $realtime, core_edges, frag_ready, res_valid, fill_ready, miss_valid);
        errors++;
      end
    end
  end

  // Ring control
  int ring_edges = 0;
  int ring_checks = 0;

  always @(posedge ring_clk)
    if (ring_released)
      ring_edges <= ring_edges + 1;

  always @(negedge ring_clk) begin
    if (!ring_released && ring_rst_n === 1'b0 && ring_out_valid !== 1'b0) begin
      $display("RESET X ERROR at %0t: ring_out_valid %b in reset", $realtime, ring_out_valid);
      errors++;
    end
    if (ring_edges >= RING_KNOWN_EDGE) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        $display("RESET X ERROR at %0t, edge %0d after ring_rst_n: ring_out_valid %b",
                 $realtime, ring_edges, ring_out_valid);
        errors++;
      end
    end
  end

  // Verdict
  initial begin
    wait (core_checks >= CORE_CHECK_CYCLES && ring_checks >= RING_CHECK_CYCLES);
    $display("core controls known over %0d cycles, ring_out_valid over %0d ring cycles",
             core_checks, ring_checks);
    if (errors != 0) begin
      $error("%0d unknown or unexpected control values", errors);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  initial begin
    #1us;
    $error("time limit reached before the checks were done");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
