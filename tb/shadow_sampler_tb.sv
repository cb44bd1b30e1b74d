`timescale 1ns/1ps

// Self-checking top-level testbench of the shadow sampler
module shadow_sampler_tb;

  import sampler_tb_pkg::*;

`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int CHAINS = sampler_pkg::SCAN_CHAINS;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // Ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic [LANES*64-1:0]   frag_data;
  logic [LANES-1:0]      frag_valid;
  logic [LANES-1:0]      frag_ready;
  logic [LANES*16-1:0]   res_data;
  logic [LANES-1:0]      res_valid;
  logic [LANES-1:0]      res_ready;
  logic [255:0]          fill_data;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [31:0]           miss_data;
  logic                  miss_valid;
  logic                  miss_ready;
  logic                  ring_clk = 1'b0;
  logic                  ring_rst_n = 1'b1;
  logic [7:0]            ring_in_data = 8'h00;
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_out_data;
  logic                  ring_out_valid;
  logic                  scan_en = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;

`ifdef BENCH_LANES
  shadow_sampler #(.LANES(LANES)) dut (
`else
  shadow_sampler dut (
`endif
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

  l1_cache_model u_l1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_data  (miss_data),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .fill_data  (fill_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready)
  );

  // Clocks
  real period_ns = 1.0;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.37;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's edges and may drift, to vary the crossing phases
  initial begin
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Reporting
  string test_name = "directed";
  int seed = 1;
  int errors = 0;
  int notes = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %0t, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE at %0t: %s", $realtime, message);
  endfunction

  // Vectors
  entry_t vectors [0:MAX_LANES*MAX_ENTRIES-1];
  int entry_count [MAX_LANES];
  logic [7:0] images [0:MAX_CONFIGS*IMAGE_BYTES-1];
  logic [31:0] miss_list [0:MAX_MISSES+1];
  int miss_expected = -1;

  function automatic entry_t entry_of(int lane, int index);
    return vectors[lane * MAX_ENTRIES + 1 + index];
  endfunction

  function automatic logic [15:0] expected_result(entry_t entry, int config_index);
    if (config_index == 0)
      return {entry[95:88], 8'hFF};
    return entry[96 + 16 * (config_index - 1) +: 16];
  endfunction

  task automatic load_vectors();
    string base;
    base = {"tests/cases/", test_name};
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      vectors[lane * MAX_ENTRIES] = 'x;
      $readmemh({base, $sformatf(".lane%0d.hex", lane)}, vectors, lane * MAX_ENTRIES);
      if ($isunknown(vectors[lane * MAX_ENTRIES]) || vectors[lane * MAX_ENTRIES] >= MAX_ENTRIES) begin
        fail($sformatf("vector file %s.lane%0d.hex missing or unreadable", base, lane));
        entry_count[lane] = 0;
      end else begin
        entry_count[lane] = int'(vectors[lane * MAX_ENTRIES]);
      end
    end
    images[0] = 'x;
    $readmemh({base, ".config.hex"}, images);
    if ($isunknown(images[0]))
      fail($sformatf("configuration file %s.config.hex missing or unreadable", base));
    miss_list[0] = 'x;
    $readmemh({base, ".misses.hex"}, miss_list);
    if ($isunknown(miss_list[0]) || $isunknown(miss_list[1]))
      fail($sformatf("miss file %s.misses.hex missing or unreadable", base));
    else if (miss_list[0] != 32'hFFFFFFFF && LANES >= int'(miss_list[1]))
      miss_expected = int'(miss_list[0]);
  endtask

  // Configurations in force: an epoch per commit or core reset, and the range that a
  // fragment taken now may be filtered under
  int epoch_config [$];
  int epoch_lo = 0;
  int epoch_hi = 0;

  function automatic int new_epoch(int config_index);
    epoch_config.push_back(config_index);
    return epoch_config.size() - 1;
  endfunction

  // Every accepted fragment, in order of acceptance
  int log_lane [$];
  int log_index [$];
  int log_lo [$];
  int log_hi [$];
  longint log_match [$];
  byte log_state [$];
  longint log_cycle [$];
  // Per-lane order of waiting fragments; a fixed ring, since some simulators mishandle arrays of queues
  localparam int PENDING_DEPTH = 256;
  int pending [MAX_LANES][PENDING_DEPTH];
  int pending_head [MAX_LANES];
  int pending_tail [MAX_LANES];

  function automatic int pending_size(int lane);
    return pending_tail[lane] - pending_head[lane];
  endfunction

  function automatic void pending_push(int lane, int sequence_number);
    if (pending_size(lane) >= PENDING_DEPTH)
      $fatal(1, "more than %0d fragments of lane %0d in flight", PENDING_DEPTH, lane);
    pending[lane][pending_tail[lane] % PENDING_DEPTH] = sequence_number;
    pending_tail[lane]++;
  endfunction

  function automatic int pending_pop(int lane);
    int sequence_number;
    sequence_number = pending[lane][pending_head[lane] % PENDING_DEPTH];
    pending_head[lane]++;
    return sequence_number;
  endfunction

  localparam byte WAITING = 0;
  localparam byte ANSWERED = 1;
  localparam byte DROPPED = 2;

  longint accepted [MAX_LANES];
  longint answered [MAX_LANES];
  longint dropped = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_count = 0;
  longint measured [MAX_LANES];
  longint answered_measured = 0;
  int latency_max = 0;
  longint last_progress = 0;

  function automatic int outstanding();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += pending_size(lane);
    return total;
  endfunction

  function automatic void accept(int lane, int index);
    int sequence_number;
    entry_t entry;
    sequence_number = log_lane.size();
    entry = entry_of(lane, index);
    log_lane.push_back(lane);
    log_index.push_back(index);
    log_lo.push_back(epoch_lo);
    log_hi.push_back(epoch_hi);
    log_match.push_back(0);
    log_state.push_back(WAITING);
    log_cycle.push_back(cycle);
    pending_push(lane, sequence_number);
    accepted[lane]++;
    if (entry[9]) begin
      if (measure_first < 0)
        measure_first = cycle;
      measure_last = cycle;
      measure_count++;
      measured[lane]++;
    end
  endfunction

  function automatic void check_result(int lane, logic [15:0] observed);
    int sequence_number;
    entry_t entry;
    longint mask;
    string allowed;
    last_progress = cycle;
    if (pending_size(lane) == 0) begin
      fail($sformatf("lane %0d result %h with no fragment waiting for it", lane, observed));
      return;
    end
    sequence_number = pending_pop(lane);
    entry = entry_of(lane, log_index[sequence_number]);
    mask = 0;
    allowed = "";
    for (int epoch = log_lo[sequence_number]; epoch <= log_hi[sequence_number] && epoch - log_lo[sequence_number] < 64; epoch++) begin
      logic [15:0] expected;
      expected = expected_result(entry, epoch_config[epoch]);
      allowed = {allowed, $sformatf(" %h (configuration %0d)", expected, epoch_config[epoch])};
      if (observed === expected)
        mask |= longint'(1) << (epoch - log_lo[sequence_number]);
    end
    if (mask == 0)
      fail($sformatf("lane %0d fragment %0d (%h, taken in cycle %0d): result %h, expected%s",
                     lane, log_index[sequence_number], entry[95:32], log_cycle[sequence_number],
                     observed, allowed));
    log_match[sequence_number] = mask;
    log_state[sequence_number] = ANSWERED;
    answered[lane]++;
    if (entry[13] && cycle - log_cycle[sequence_number] != RESULT_LATENCY)
      fail($sformatf("lane %0d fragment %0d (%h, taken in cycle %0d): result after %0d cycles, expected %0d",
                     lane, log_index[sequence_number], entry[95:32], log_cycle[sequence_number],
                     cycle - log_cycle[sequence_number], RESULT_LATENCY));
    if (entry[9]) begin
      answered_measured++;
      if (int'(cycle - log_cycle[sequence_number]) > latency_max)
        latency_max = int'(cycle - log_cycle[sequence_number]);
    end
  endfunction

  // Fragments in flight when the core reset is asserted never come back
  function automatic void drop_in_flight();
    for (int lane = 0; lane < LANES; lane++)
      while (pending_size(lane) > 0) begin
        log_state[pending_pop(lane)] = DROPPED;
        dropped++;
      end
  endfunction

  // Configurations must follow each other in the order of acceptance
  function automatic void check_epoch_order();
    int floor_epoch = 0;
    longint filtered [MAX_CONFIGS + 1];
    string summary = "";
    for (int index = 0; index <= MAX_CONFIGS; index++)
      filtered[index] = 0;
    for (int sequence_number = 0; sequence_number < log_lane.size(); sequence_number++) begin
      int chosen;
      if (log_state[sequence_number] != ANSWERED || log_match[sequence_number] == 0)
        continue;
      chosen = -1;
      for (int epoch = log_lo[sequence_number]; epoch <= log_hi[sequence_number]; epoch++)
        if (epoch >= floor_epoch && chosen < 0 && log_match[sequence_number][epoch - log_lo[sequence_number]])
          chosen = epoch;
      if (chosen < 0) begin
        fail($sformatf("lane %0d fragment %0d (taken in cycle %0d) went back to an older configuration",
                       log_lane[sequence_number], log_index[sequence_number], log_cycle[sequence_number]));
        return;
      end
      floor_epoch = chosen;
      filtered[epoch_config[chosen]]++;
    end
    for (int index = 0; index <= MAX_CONFIGS; index++)
      if (filtered[index] > 0)
        summary = {summary, $sformatf(" %0d under configuration %0d,", filtered[index], index)};
    $display("results:%s %0d configuration entries", summary, epoch_config.size());
  endfunction

  // Fragment sources
  logic             streams_on = 1'b0;
  logic             streams_loop = 1'b0;
  int               gap_percent = 0;
  logic             lane_valid [MAX_LANES];
  logic [63:0]      lane_data [MAX_LANES];
  logic             lane_res_ready [MAX_LANES];
  logic             res_hold_low [MAX_LANES];
  int               res_stall_percent = 0;
  int               next_index [MAX_LANES];
  logic             at_barrier [MAX_LANES];
  int               barrier_number [MAX_LANES];
  logic             barrier_pass [MAX_LANES];
  logic             lane_done [MAX_LANES];
  int               first_take_edge = -1;

  initial
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
      lane_res_ready[lane] = 1'b1;
      res_hold_low[lane] = 1'b0;
      next_index[lane] = 0;
      at_barrier[lane] = 1'b0;
      barrier_number[lane] = 0;
      barrier_pass[lane] = 1'b0;
      lane_done[lane] = 1'b0;
      accepted[lane] = 0;
      answered[lane] = 0;
      measured[lane] = 0;
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
    end

  // Edges since each reset was released, updated after every reader at an edge
  int core_release_edges = 0;
  int ring_release_edges = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic presenting = 1'b0;
    int gap_left = -1;
    logic [31:0] random_state = 32'h9E3779B9 ^ (32'h1000193 * (lane + 1));
    logic [31:0] ready_state = 32'h7F4A7C15 ^ (32'h1000193 * (lane + 1));

    assign frag_valid[lane] = lane_valid[lane];
    assign frag_data[lane*64 +: 64] = lane_data[lane];
    assign res_ready[lane] = lane_res_ready[lane];

    always @(posedge clk) begin
      entry_t entry;
      if (lane_valid[lane] && frag_ready[lane] === 1'b1) begin
        if (first_take_edge < 0 && core_release_edges < 100)
          first_take_edge = core_release_edges + 1;
        accept(lane, next_index[lane]);
        next_index[lane]++;
        presenting = 1'b0;
        lane_valid[lane] <= #(INPUT_SKEW_NS) 1'b0;
      end

      if (streams_on && !presenting) begin
        if (next_index[lane] >= entry_count[lane] && streams_loop && entry_count[lane] > 0)
          next_index[lane] = 0;
        if (next_index[lane] >= entry_count[lane]) begin
          lane_done[lane] = 1'b1;
        end else begin
          lane_done[lane] = 1'b0;
          entry = entry_of(lane, next_index[lane]);
          if (entry[8] && !barrier_pass[lane] && !streams_loop) begin
            at_barrier[lane] = 1'b1;
            barrier_number[lane] = int'(entry[31:16]);
          end else begin
            if (gap_left < 0)
              gap_left = int'(entry[7:0]) + (chance(random_state, gap_percent) ? 1 + int'(next_random(random_state) % 3) : 0);
            if (gap_left > 0) begin
              gap_left--;
            end else begin
              lane_valid[lane] <= #(INPUT_SKEW_NS) 1'b1;
              lane_data[lane] <= #(INPUT_SKEW_NS) entry[95:32];
              presenting = 1'b1;
              gap_left = -1;
              at_barrier[lane] = 1'b0;
              barrier_pass[lane] <= 1'b0;
            end
          end
        end
      end

      lane_res_ready[lane] <= #(INPUT_SKEW_NS) !res_hold_low[lane] && !chance(ready_state, res_stall_percent);
    end

    always @(posedge clk)
      if (res_valid[lane] === 1'b1 && lane_res_ready[lane] && rst_n)
        check_result(lane, res_data[lane*16 +: 16]);
  end

  // Barriers: every lane waits, the block drains, an optional commit runs, then the lanes go on together
  initial begin : coordinator
    forever begin
      @(posedge clk);
      if (streams_on && !streams_loop && outstanding() == 0) begin
        int lowest;
        int commit_config;
        logic all_waiting;
        lowest = 32'h7FFFFFFF;
        all_waiting = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (at_barrier[lane] && !barrier_pass[lane]) begin
            if (barrier_number[lane] < lowest)
              lowest = barrier_number[lane];
          end else if (!lane_done[lane]) begin
            all_waiting = 1'b0;
          end
        end
        if (all_waiting && lowest != 32'h7FFFFFFF) begin
          commit_config = 0;
          for (int lane = 0; lane < LANES; lane++)
            if (at_barrier[lane] && barrier_number[lane] == lowest)
              commit_config |= int'(entry_of(lane, next_index[lane])[12:10]);
          if (commit_config != 0)
            configure(commit_config, 1'b0);
          @(posedge clk);
          for (int lane = 0; lane < LANES; lane++)
            if (at_barrier[lane] && barrier_number[lane] == lowest)
              barrier_pass[lane] <= 1'b1;
        end
      end
    end
  end

  // Checks at the core ports
  logic core_reset_seen = 1'b0;
  logic core_checks_on = 1'b0;
  logic res_hold [MAX_LANES];
  logic [15:0] res_held [MAX_LANES];
  int core_generation = 0;
  int ring_generation = 0;

  initial
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      res_hold[lane] = 1'b0;
      res_held[lane] = '0;
    end

  always @(posedge clk) begin
    logic quiet;
    quiet = !rst_n || core_release_edges < 2;
    if (core_checks_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (quiet && lane_valid[lane] && frag_ready[lane] !== 1'b0)
          fail($sformatf("lane %0d fragment transfer possible while the core is in reset", lane));
        if (quiet && lane_res_ready[lane] && res_valid[lane] !== 1'b0)
          fail($sformatf("lane %0d result transfer possible while the core is in reset", lane));
        if (res_hold[lane] && !core_reset_seen && rst_n
            && (res_valid[lane] !== 1'b1 || res_data[lane*16 +: 16] !== res_held[lane]))
          fail($sformatf("lane %0d result %h withdrawn or changed before its transfer", lane, res_held[lane]));
        res_hold[lane] = rst_n && res_valid[lane] === 1'b1 && !lane_res_ready[lane];
        res_held[lane] = res_data[lane*16 +: 16];
        if (rst_n && core_release_edges >= 4 && res_valid[lane] === 1'b1 && $isunknown(res_data[lane*16 +: 16]))
          fail($sformatf("lane %0d result has unknown bits: %h", lane, res_data[lane*16 +: 16]));
      end
      if (quiet && fill_valid && fill_ready !== 1'b0)
        fail("fill transfer possible while the core is in reset");
      if (quiet && miss_ready && miss_valid !== 1'b0)
        fail("miss transfer possible while the core is in reset");
      if (rst_n && core_release_edges >= 4
          && $isunknown({frag_ready, res_valid, fill_ready, miss_valid}))
        fail($sformatf("control output unknown: frag_ready %b res_valid %b fill_ready %b miss_valid %b",
                       frag_ready, res_valid, fill_ready, miss_valid));
    end
    core_reset_seen = !rst_n;
    if (!rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 100000)
      core_release_edges <= core_release_edges + 1;
  end

  // Expected miss requests, where the run predicts them
  int misses_seen = 0;
  int measure_misses = 0;

  always @(posedge clk)
    if (rst_n && miss_valid === 1'b1 && miss_ready) begin
      if (miss_expected >= 0) begin
        if (misses_seen >= miss_expected)
          fail($sformatf("miss request %h beyond the %0d expected", miss_data, miss_expected));
        else if (miss_data !== miss_list[2 + misses_seen])
          fail($sformatf("miss request %0d is %h, expected %h", misses_seen, miss_data, miss_list[2 + misses_seen]));
      end
      misses_seen++;
      if (measure_first >= 0 && measure_count > answered_measured)
        measure_misses++;
    end

  // Checks at the ring ports: a byte comes out one ring cycle after it went in
  logic ring_checks_on = 1'b0;
  logic ring_synced = 1'b0;
  logic node_idle_seen = 1'b0;
  logic previous_in_valid = 1'b0;
  logic previous_in_open = 1'b0;
  logic [7:0] previous_in_data = '0;
  longint ring_bytes_forwarded = 0;

  always @(posedge ring_clk) begin
    logic quiet;
    quiet = !ring_rst_n || ring_release_edges < 2;
    if (ring_checks_on) begin
      if (quiet && ring_out_valid !== 1'b0)
        fail("ring_out_valid high while the ring node is in reset");
      if (ring_rst_n && ring_release_edges >= 6 && $isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (!quiet && ring_out_valid === 1'b1) begin
        ring_bytes_forwarded++;
        if (!previous_in_valid || ring_out_data !== previous_in_data)
          fail($sformatf("ring sent %h that it did not take a cycle before", ring_out_data));
        else if (!previous_in_open)
          fail($sformatf("ring sent %h before the node saw an idle cycle after its reset", ring_out_data));
      end
      if (!quiet && ring_synced && ring_out_valid !== previous_in_valid)
        fail($sformatf("ring_out_valid %b, but the byte taken a cycle before had valid %b", ring_out_valid, previous_in_valid));
    end
    if (!ring_rst_n)
      ring_synced = 1'b0;
    else if (ring_release_edges >= 6 && !ring_in_valid)
      ring_synced = 1'b1;
    previous_in_valid = ring_rst_n && ring_release_edges >= 2 && ring_in_valid;
    previous_in_data = ring_in_data;
    previous_in_open = node_idle_seen;

    // The node logic leaves reset two ring edges after the port gating, so the first
    // idle cycle that it can see is at the fifth edge after the release
    if (!ring_rst_n)
      node_idle_seen = 1'b0;
    else if (ring_release_edges >= 4 && !ring_in_valid)
      node_idle_seen = 1'b1;

    if (!ring_rst_n)
      ring_release_edges <= 0;
    else if (ring_release_edges < 100000)
      ring_release_edges <= ring_release_edges + 1;
  end

  // Ring master
  logic [7:0] staged [0:IMAGE_BYTES-1];
  logic ring_busy = 1'b0;
  logic [31:0] ring_random = 32'hA3C59AC3;
  longint ring_cycles = 0;
  int commit_config = 0;
  logic commit_active = 1'b0;
  logic commit_data_sent = 1'b0;
  logic commit_clean = 1'b0;
  realtime commit_data_time = 0;
  int active_config = 0;

  initial
    for (int address = 0; address < IMAGE_BYTES; address++)
      staged[address] = 8'h00;

  task automatic ring_cycle(logic valid, logic [7:0] data);
    @(posedge ring_clk);
    ring_in_valid <= #(INPUT_SKEW_NS) valid;
    ring_in_data <= #(INPUT_SKEW_NS) valid ? data : 8'(next_random(ring_random));
    ring_cycles++;
  endtask

  task automatic ring_idle(int count);
    repeat (count)
      ring_cycle(1'b0, 8'h00);
  endtask

  task automatic ring_pair(logic [7:0] address, logic [7:0] data);
    ring_cycle(1'b1, address);
    ring_cycle(1'b1, data);
    ring_cycle(1'b0, 8'h00);
  endtask

  function automatic logic [7:0] image_byte(int config_index, int address);
    return config_index == 0 ? 8'h00 : images[(config_index - 1) * IMAGE_BYTES + address];
  endfunction

  // Writes the bytes that differ from staging, or every byte; a reserved byte with
  // data 0x80 goes between the cascades to catch a node that takes data for an address
  task automatic stage(int config_index, logic every, int first = 0, int last = IMAGE_BYTES - 1);
    for (int address = first; address <= last; address++) begin
      logic [7:0] value;
      value = image_byte(config_index, address);
      if (every || staged[address] !== value) begin
        ring_pair(8'(address), value);
        staged[address] = value;
      end
      if (every && address % 32 == 31)
        ring_pair(8'(address), COMMIT_ADDRESS);
    end
  endtask

  // A commit and the idle cycles after it; the configuration counts as applied at the end
  task automatic commit(int config_index);
    int epoch;
    int core_before;
    int ring_before;
    logic pushed;
    core_before = core_generation;
    ring_before = ring_generation;
    commit_config = config_index;
    commit_active = 1'b1;
    commit_data_sent = 1'b0;
    commit_clean = 1'b0;
    pushed = 1'b0;
    if (rst_n) begin
      epoch = new_epoch(config_index);
      epoch_hi = epoch;
      pushed = 1'b1;
      commit_clean = 1'b1;
    end
    ring_cycle(1'b1, COMMIT_ADDRESS);
    ring_cycle(1'b1, 8'(next_random(ring_random)));
    commit_data_time = $realtime;
    commit_data_sent = 1'b1;
    if (rst_n && (!pushed || core_generation != core_before)) begin
      epoch = new_epoch(config_index);
      epoch_hi = epoch;
      commit_clean = ring_generation == ring_before;
    end
    ring_idle(COMMIT_GAP);
    if (commit_clean && rst_n) begin
      epoch_lo = epoch;
      active_config = config_index;
    end
    commit_active = 1'b0;
  endtask

  task automatic configure(int config_index, logic every);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    stage(config_index, every);
    commit(config_index);
    ring_busy = 1'b0;
  endtask

  // Reset bookkeeping
  logic bench_started = 1'b0;

  always @(negedge rst_n)
    if (bench_started) begin
      core_generation++;
      drop_in_flight();
      epoch_lo = new_epoch(0);
      epoch_hi = epoch_lo;
      commit_clean = 1'b0;
      active_config = 0;
    end

  // A commit raised just before the release may still be taken as a new one
  always @(posedge rst_n)
    if (bench_started && commit_active && commit_data_sent
        && $realtime - commit_data_time < 3.0 * ring_period_ns)
      epoch_hi = new_epoch(commit_config);

  always @(negedge ring_rst_n)
    if (bench_started) begin
      ring_generation++;
      commit_clean = 1'b0;
      for (int address = 0; address < IMAGE_BYTES; address++)
        staged[address] = 8'h00;
    end

  // A reset that changes in the time step of a rising edge of its own clock races with
  // the synchronizer cells of a netlist without delays, so either order fails the run
  realtime clk_rise_time = -1.0;
  realtime ring_rise_time = -1.0;
  realtime rst_change_time = -1.0;
  realtime ring_rst_change_time = -1.0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (rst_change_time == $realtime)
      fail("rst_n changed at a clk edge");
  end

  always @(rst_n) begin
    rst_change_time = $realtime;
    if (clk_rise_time == $realtime)
      fail("rst_n changed at a clk edge");
  end

  always @(posedge ring_clk) begin
    ring_rise_time = $realtime;
    if (ring_rst_change_time == $realtime)
      fail("ring_rst_n changed at a ring_clk edge");
  end

  always @(ring_rst_n) begin
    ring_rst_change_time = $realtime;
    if (ring_rise_time == $realtime)
      fail("ring_rst_n changed at a ring_clk edge");
  end

  // Resets at their minimum lengths, asserted a fraction of a cycle after an edge
  task automatic core_reset(real offset, int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(offset * period_ns);
    assert_core_reset(cycles);
  endtask

  task automatic assert_core_reset(int cycles = CORE_RESET_CYCLES);
    logic valid_held;
    rst_n = 1'b0;
    #(cycles * period_ns);
    valid_held = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      valid_held |= lane_valid[lane];
    first_take_edge = -1;
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    if (valid_held && first_take_edge != 3)
      fail($sformatf("no fragment moved at the first edge out of the core reset (edge 3 after the release; first seen at %0d)",
                     first_take_edge));
  endtask

  task automatic ring_reset(real offset, int cycles = RING_RESET_CYCLES);
    @(posedge ring_clk);
    #(offset * ring_period_ns);
    ring_rst_n = 1'b0;
    #(cycles * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(real offset);
    @(posedge clk);
    #(offset * period_ns);
    fork
      begin
        ring_rst_n = 1'b0;
        #(RING_RESET_CYCLES * ring_period_ns);
        ring_rst_n = 1'b1;
      end
      assert_core_reset();
    join
  endtask

  // The master waits for the node to leave reset and see idle cycles, then writes
  // every register and commits
  task automatic recover_ring(int config_index);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    wait (ring_rst_n);
    ring_idle(6);
    stage(config_index, 1'b1);
    commit(config_index);
    ring_busy = 1'b0;
  endtask

  // After a core reset the master commits again, once the commit that the reset cut has had its gap
  task automatic recover_core(int config_index);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    wait (rst_n);
    ring_idle(COMMIT_GAP);
    stage(config_index, 1'b0);
    commit(config_index);
    ring_busy = 1'b0;
  endtask

  // Handshake phases at which a reset is asserted
  localparam int PORT_FRAGMENT = 0;
  localparam int PORT_RESULT = 1;
  localparam int PORT_FILL = 2;
  localparam int PORT_MISS = 3;

  function automatic logic port_phase(int port, int phase);
    logic valid;
    logic ready;
    valid = 1'b0;
    ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      case (port)
        PORT_FRAGMENT: if (phase == 0 ? lane_valid[lane] && frag_ready[lane] === 1'b1
                           : phase == 1 ? lane_valid[lane] && frag_ready[lane] === 1'b0
                           : !lane_valid[lane] && frag_ready[lane] === 1'b1) valid = 1'b1;
        PORT_RESULT:   if (phase == 0 ? res_valid[lane] === 1'b1 && lane_res_ready[lane]
                           : phase == 1 ? res_valid[lane] === 1'b1 && !lane_res_ready[lane]
                           : res_valid[lane] === 1'b0 && lane_res_ready[lane]) valid = 1'b1;
        default: ;
      endcase
    case (port)
      PORT_FILL: begin
        valid = fill_valid;
        ready = fill_ready === 1'b1;
        return phase == 0 ? valid && ready : phase == 1 ? valid && !ready
             : u_l1.outstanding && u_l1.beat == 0 && !valid;
      end
      PORT_MISS: begin
        valid = miss_valid === 1'b1;
        ready = miss_ready;
        return phase == 0 ? valid && ready : phase == 1 ? valid && !ready : !valid && ready && u_l1.outstanding;
      end
      default: return valid;
    endcase
  endfunction

  // Waits for an edge after which the phase holds, then asserts the core reset
  task automatic core_reset_at_phase(int port, int phase, real offset);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(offset * period_ns);
      if (port_phase(port, phase)) begin
        assert_core_reset();
        return;
      end
      if (++waited > 4000) begin
        note($sformatf("phase %0d of port %0d not seen in 4000 cycles; no reset there", phase, port));
        return;
      end
    end
  endtask

  task automatic core_reset_at_beat(int beat, real offset);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(offset * period_ns);
      if (u_l1.outstanding && u_l1.beat == beat) begin
        assert_core_reset();
        return;
      end
      if (++waited > 4000) begin
        note($sformatf("beat %0d of a fill not seen in 4000 cycles; no reset there", beat));
        return;
      end
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic start_streams(logic loop);
    streams_loop = loop;
    streams_on = 1'b1;
  endtask

  // Waits until every lane has sent its vectors and every result is back
  task automatic finish_streams(int limit);
    int waited;
    waited = 0;
    forever begin
      logic done;
      @(posedge clk);
      done = outstanding() == 0;
      for (int lane = 0; lane < LANES; lane++)
        done &= lane_done[lane] && !lane_valid[lane];
      if (done)
        break;
      if (++waited > limit) begin
        fail($sformatf("streams not finished after %0d cycles: %0d results outstanding", limit, outstanding()));
        break;
      end
    end
    streams_on = 1'b0;
  endtask

  // Stops the sources and waits for every outstanding result
  task automatic stop_streams(int limit);
    int waited;
    streams_on = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      res_hold_low[lane] = 1'b0;
    res_stall_percent = 0;
    waited = 0;
    forever begin
      logic busy;
      @(posedge clk);
      busy = outstanding() != 0;
      for (int lane = 0; lane < LANES; lane++)
        busy |= lane_valid[lane];
      if (!busy)
        break;
      if (++waited > limit) begin
        fail($sformatf("%0d results still outstanding %0d cycles after the sources stopped", outstanding(), limit));
        break;
      end
    end
  endtask

  // Tests

  task automatic test_barriers();
    start_streams(1'b0);
    finish_streams(200000);
  endtask

  task automatic test_stall();
    gap_percent = 15;
    res_stall_percent = 20;
    start_streams(1'b0);
    finish_streams(200000);
  endtask

  task automatic test_miss();
    u_l1.gap_percent = 30;
    u_l1.stall_percent = 30;
    start_streams(1'b0);
    finish_streams(200000);
    if (miss_expected >= 0 && misses_seen != miss_expected)
      fail($sformatf("%0d miss requests, expected %0d", misses_seen, miss_expected));
  endtask

  task automatic test_backpressure();
    gap_percent = 10;
    u_l1.gap_percent = 40;
    u_l1.stall_percent = 30;
    u_l1.latency_spread = 24;
    start_streams(1'b0);
    fork
      begin
        // Every queue full, then one lane held while the others run, then alternate cycles
        run_cycles(300);
        for (int lane = 0; lane < LANES; lane++)
          res_hold_low[lane] = 1'b1;
        run_cycles(80);
        for (int lane = 0; lane < LANES; lane++)
          res_hold_low[lane] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          run_cycles(150);
          res_hold_low[lane] = 1'b1;
          run_cycles(120);
          res_hold_low[lane] = 1'b0;
        end
        repeat (200) begin
          @(posedge clk);
          for (int lane = 0; lane < LANES; lane++)
            res_hold_low[lane] = !res_hold_low[lane];
        end
        for (int lane = 0; lane < LANES; lane++)
          res_hold_low[lane] = 1'b0;
        res_stall_percent = 50;
      end
    join
    finish_streams(200000);
  endtask

  task automatic test_commit();
    configure(1, 1'b1);
    res_stall_percent = 10;
    gap_percent = 5;
    start_streams(1'b1);
    run_cycles(300);
    configure(2, 1'b0);
    run_cycles(200);
    // Commits at exactly the minimum gap: one with new staging, one without
    configure(3, 1'b0);
    configure(4, 1'b0);
    commit(4);
    configure(1, 1'b0);
    run_cycles(300);
    // A commit while a full result queue holds the pipeline
    res_hold_low[0] = 1'b1;
    run_cycles(50);
    configure(3, 1'b0);
    run_cycles(200);
    res_hold_low[0] = 1'b0;
    run_cycles(300);
    configure(2, 1'b0);
    run_cycles(300);
    stop_streams(20000);
  endtask

  task automatic test_core_reset();
    int which;
    configure(1, 1'b1);
    res_stall_percent = 10;
    gap_percent = 20;
    start_streams(1'b1);
    run_cycles(200);
    which = 1;

    // Mid-traffic, at several points of the cycle
    for (int step = 0; step < 3; step++) begin
      core_reset(step == 0 ? 0.3 : step == 1 ? 0.05 : 0.95);
      which = 3 - which;
      recover_core(which);
      run_cycles(150);
    end

    // Every phase of every port's handshake
    u_l1.stall_percent = 40;
    u_l1.gap_percent = 30;
    res_stall_percent = 30;
    for (int port = 0; port < 4; port++)
      for (int phase = 0; phase < 3; phase++)
        for (int step = 0; step < 2; step++) begin
          core_reset_at_phase(port, phase, step == 0 ? 0.3 : 0.8);
          which = 3 - which;
          recover_core(which);
          run_cycles(60);
        end

    // Each beat of a fill, then misses whose fills must be whole
    u_l1.stall_percent = 0;
    for (int beat = 0; beat < FILL_BEATS; beat++) begin
      core_reset_at_beat(beat, beat % 2 ? 0.3 : 0.7);
      which = 3 - which;
      recover_core(which);
      run_cycles(100);
    end

    // Each ring cycle of a commit
    for (int step = 0; step < 2 + COMMIT_GAP + 2; step++) begin
      which = 3 - which;
      fork
        configure(which, 1'b0);
        begin
          wait (commit_active);
          repeat (step)
            @(posedge ring_clk);
          #(0.3 * ring_period_ns);
          assert_core_reset();
        end
      join
      recover_core(which);
      run_cycles(80);
    end

    // A reset far longer than the gap, while the master commits and then rewrites
    // part of staging; the core must drop that commit and stay at zero
    ring_busy = 1'b1;
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    ring_idle(4);
    stage(3, 1'b0);
    commit(3);
    stage(4, 1'b0, 0, 31);
    ring_idle(4);
    ring_busy = 1'b0;
    assert_core_reset(1);
    run_cycles(300);
    recover_core(4);
    run_cycles(300);
    stop_streams(20000);
  endtask

  task automatic test_ring_reset();
    int which;
    configure(1, 1'b1);
    res_stall_percent = 10;
    gap_percent = 20;
    start_streams(1'b1);
    run_cycles(200);
    which = 1;

    // Mid-traffic: the core keeps its configuration
    ring_reset(0.3);
    run_cycles(300);
    which = 2;
    recover_ring(which);
    run_cycles(100);

    // Each byte of a stream of pairs, the master writing on through the reset
    for (int phase = 0; phase < 3; phase++)
      for (int step = 0; step < 2; step++) begin
        which = 3 - which;
        fork
          begin
            ring_busy = 1'b1;
            stage(which, 1'b1, 0, 63);
            ring_busy = 1'b0;
          end
          begin
            longint start;
            start = ring_cycles;
            wait (ring_cycles >= start + 30 + 3 * step + phase);
            #(step == 0 ? 0.3 * ring_period_ns : 0.05 * ring_period_ns);
            ring_rst_n = 1'b0;
            #(RING_RESET_CYCLES * ring_period_ns);
            ring_rst_n = 1'b1;
          end
        join
        recover_ring(which);
        run_cycles(100);
      end

    // Each ring cycle around a commit
    for (int step = 0; step < 2 + COMMIT_GAP + 3; step++) begin
      which = 3 - which;
      fork
        configure(which, 1'b0);
        begin
          wait (commit_active);
          repeat (step)
            @(posedge ring_clk);
          #((step % 2 ? 0.3 : 0.7) * ring_period_ns);
          ring_rst_n = 1'b0;
          #(RING_RESET_CYCLES * ring_period_ns);
          ring_rst_n = 1'b1;
        end
      join
      run_cycles(40);
      which = 3 - which;
      recover_ring(which);
      run_cycles(60);
    end
    stop_streams(20000);
  endtask

  task automatic test_both_resets();
    int which;
    configure(1, 1'b1);
    res_stall_percent = 10;
    gap_percent = 20;
    u_l1.gap_percent = 20;
    start_streams(1'b1);
    run_cycles(200);
    which = 1;
    for (int step = 0; step < 6; step++) begin
      both_resets(0.1 + 0.15 * step);
      which = 3 - which;
      recover_ring(which);
      run_cycles(120);
    end

    // Both during a commit
    for (int step = 0; step < 4; step++) begin
      which = 3 - which;
      fork
        configure(which, 1'b0);
        begin
          wait (commit_active);
          repeat (3 * step)
            @(posedge ring_clk);
          #(0.4 * ring_period_ns);
          both_resets(0.5);
        end
      join
      recover_ring(which);
      run_cycles(80);
    end

    // Overlapping: ring reset released while the core is still in reset, and the reverse
    fork
      core_reset(0.3, 40);
      begin
        run_cycles(10);
        ring_reset(0.2);
      end
    join
    recover_ring(3);
    run_cycles(100);
    fork
      begin
        ring_rst_n = 1'b0;
        #(12 * ring_period_ns);
        ring_rst_n = 1'b1;
      end
      begin
        run_cycles(7);
        core_reset(0.6);
      end
    join
    recover_ring(4);
    run_cycles(100);
    stop_streams(20000);
  endtask

  task automatic test_workload();
    start_streams(1'b0);
    finish_streams(400000);
  endtask

  task automatic test_random();
    logic [31:0] state;
    int which;
    state = 32'(seed) * 32'h9E3779B1 + 32'h1;
    void'(next_random(state));
    gap_percent = 10;
    res_stall_percent = 15;
    u_l1.latency_spread = 32;
    u_l1.gap_percent = 25;
    u_l1.stall_percent = 20;
    configure(1, 1'b1);
    start_streams(1'b1);
    which = 1;
    for (int step = 0; step < 10; step++) begin
      int action;
      run_cycles(200 + int'(next_random(state) % 400));
      action = int'(next_random(state) % 8);
      which = 1 + (which % 3);
      case (action)
        0: begin
          // The sources pause until the master has committed again, as a shader core would
          core_reset(0.1 + 0.1 * real'(next_random(state) % 8));
          streams_on = 1'b0;
          recover_core(which);
          streams_on = 1'b1;
        end
        1: begin
          ring_reset(0.1 + 0.1 * real'(next_random(state) % 8));
          recover_ring(which);
        end
        2: begin
          both_resets(0.2);
          streams_on = 1'b0;
          recover_ring(which);
          streams_on = 1'b1;
        end
        default: configure(which, 1'b0);
      endcase
    end
    run_cycles(300);
    stop_streams(20000);
  endtask

  // Watchdog
  real watchdog_ns = 400000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk)
    if (streams_on && outstanding() > 0 && cycle - last_progress > 20000) begin
      fail("no result for 20000 cycles");
      $display("BENCH FAIL");
      $finish;
    end

  // Sequence of a run
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "random")
      ring_period_ns = 5.0 + 0.001 * real'(seed % 40);
    if (test_name == "workload")
      watchdog_ns = 800000.0;
    epoch_config.push_back(0);
    load_vectors();

    // Both resets asserted shortly after time zero, so that their synchronizers see a falling edge
    #(0.2 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    bench_started = 1'b1;
    #(RING_RESET_CYCLES * ring_period_ns);
    fork
      begin
        @(posedge ring_clk);
        #(0.4 * ring_period_ns);
        ring_rst_n = 1'b1;
      end
      begin
        @(posedge clk);
        #(0.4 * period_ns);
        rst_n = 1'b1;
      end
    join
    last_progress = cycle;
    ring_idle(8);

    case (test_name)
      "directed", "peak", "conflict": test_barriers();
      "stall": test_stall();
      "miss": test_miss();
      "backpressure": test_backpressure();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    stop_streams(20000);
    check_epoch_order();

    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d fragments taken, %0d results checked", lane, accepted[lane], answered[lane]);
    $display("%0d fragments dropped by core resets, %0d miss requests, %0d cancelled by resets, %0d ring bytes forwarded",
             dropped, u_l1.requests, u_l1.cancelled, ring_bytes_forwarded);
    if (answered[0] == 0)
      fail("no result was checked");
    if (measure_count > 0) begin
      real rate;
      int measured_lanes;
      measured_lanes = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (measured[lane] > 0)
          measured_lanes++;
      rate = real'(measure_count) / (real'(measured_lanes) * real'(measure_last - measure_first + 1));
      $display("%0d measured fragments in %0d cycles, %0d miss requests among them",
               measure_count, measure_last - measure_first + 1, measure_misses);
      if (test_name == "workload")
        $display("FIGURE fragments_per_lane_cycle %0.3f", rate);
      else begin
        if (measure_misses > 0)
          fail("miss requests while the peak rate was measured");
        $display("FIGURE peak_fragments_per_lane_cycle %0.3f", rate);
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    errors += u_l1.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
