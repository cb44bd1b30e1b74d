// Texel contents and vector layout shared by the testbench
package sampler_tb_pkg;

  localparam int MAX_LANES = 3;
  localparam int MAX_CONFIGS = 6;
  localparam int MAX_ENTRIES = 20000;
  localparam int ENTRY_BITS = 96 + 16 * MAX_CONFIGS;
  localparam int IMAGE_BYTES = 128;
  localparam int MAX_MISSES = 1024;
  localparam int FILL_BEATS = 16;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h80;

  // Idle ring cycles after the data byte of a commit
  localparam int COMMIT_GAP = 12;

  // Cycles from a fragment's transfer to its result's, with no conflict, miss or back-pressure
  localparam int RESULT_LATENCY = 14;

  // Every driven input changes this long after the edge that launches it. A netlist
  // without delays could otherwise take the new value at that same edge.
  localparam real INPUT_SKEW_NS = 0.02;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // Same hash as the reference model, in 32-bit wrap-around arithmetic
  function automatic logic [15:0] texel_depth(logic [31:0] cascade, logic [31:0] tx, logic [31:0] ty);
    logic [31:0] h;
    h = (tx * 32'h9E3779B1) ^ (ty * 32'h85EBCA77) ^ (cascade * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    return h[31:16];
  endfunction

  // Beat k of a tile holds block (k & 3, k >> 2), texels in row order
  function automatic logic [255:0] fill_beat(logic [31:0] request, int beat);
    logic [255:0] data;
    logic [31:0] cascade;
    logic [31:0] base_x;
    logic [31:0] base_y;
    cascade = 32'(request[17:16]);
    base_x = 32'(request[7:0]) * 16 + 32'(beat & 3) * 4;
    base_y = 32'(request[15:8]) * 16 + 32'(beat >> 2) * 4;
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 4; bx++)
        data[16 * (4 * by + bx) +: 16] = texel_depth(cascade, base_x + 32'(bx), base_y + 32'(by));
    return data;
  endfunction

  // Small generator for the bench's own random choices, the same in every simulator
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(ref logic [31:0] state, int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

endpackage
