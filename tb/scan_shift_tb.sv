// Scan shift through every chain of the shadow sampler netlist
`timescale 1ns/1ps

module scan_shift_tb;
  import sampler_pkg::*;

  localparam int LANES = 2;
  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int CHECKED_BITS = 64;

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

  // Both clocks at the shift period, in phase
  always begin
    #(SHIFT_PERIOD / 2);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // Chain lengths
  // The stitching report has one line per chain: "chain 0 clk 439 flops".
  int length [SCAN_CHAINS];
  int errors = 0;

  task automatic read_chains();
    string path;
    string line;
    string clock_name;
    string expected_clock;
    int handle;
    int chain;
    int flops;
    bit seen [SCAN_CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $error("no +chains=FILE");
      errors++;
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %d flops", chain, clock_name, flops) != 3
          || chain < 0 || chain >= SCAN_CHAINS || flops < 1 || seen[chain]) begin
        $error("line not understood in %s: %s", path, line);
        errors++;
        continue;
      end
      expected_clock = chain < CORE_CHAINS ? "clk" : "ring_clk";
      if (clock_name != expected_clock) begin
        $error("chain %0d is on %s, not %s", chain, clock_name, expected_clock);
        errors++;
      end
      seen[chain] = 1'b1;
      length[chain] = flops;
    end
    $fclose(handle);
    foreach (seen[chain])
      if (!seen[chain]) begin
        $error("chain %0d is missing from %s", chain, path);
        errors++;
      end
  endtask

  // Shift
  // Every flop of a chain is an SDFH, which passes QN to the next flop's SI, so a chain
  // of odd length delivers its input inverted.
  logic sent [SCAN_CHAINS][$];
  logic seen_out [SCAN_CHAINS][$];
  int checked [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];

  initial begin
    int longest;
    int cycles;
    int index;
    logic bit_value;
    logic expected;

    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    frag_data = '0;
    frag_valid = '0;
    res_ready = '0;
    fill_data = '0;
    fill_valid = 1'b0;
    miss_ready = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_in = '0;

    read_chains();
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + CHECKED_BITS;

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        bit_value = $urandom_range(1);
        sent[chain].push_back(bit_value);
        scan_in[chain] = bit_value;
      end
      @(posedge clk);
      @(negedge clk);

      // After edge n, the last flop holds the bit that went in before edge n - length + 1.
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen_out[chain].push_back(scan_out[chain]);
        index = edge_count - length[chain];
        if (length[chain] == 0 || index < 0)
          continue;
        expected = sent[chain][index] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected)
          mismatches[chain]++;
      end
    end

    report(cycles);
    $finish;
  end

  // Delay and polarity that a failing chain shows, for the log
  function automatic string observed_delay(int chain, int cycles);
    for (int delay = 1; delay <= cycles - 8; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int position = delay - 1; position < cycles && match; position++)
          match = seen_out[chain][position] === (sent[chain][position + 1 - delay] ^ invert[0]);
        if (match)
          return $sformatf("delivers after %0d flops%s", delay, invert ? ", inverted" : "");
      end
    return "delivers no shifted copy of its input";
  endfunction

  task automatic report(int cycles);
    int failed = 0;

    $display("chain  clock     flops  checked  mismatches");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("%5d  %s  %5d  %7d  %10d%s", chain, chain < CORE_CHAINS ? "clk     " : "ring_clk",
               length[chain], checked[chain], mismatches[chain],
               mismatches[chain] != 0 || checked[chain] < CHECKED_BITS ?
               {"  FAIL: ", observed_delay(chain, cycles)} : "");
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS)
        failed++;
    end
    if (failed != 0 || errors != 0) begin
      $error("%0d of %0d chains failed, %0d input errors", failed, SCAN_CHAINS, errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
  endtask

endmodule
