// Tag table of one layer group. Each slot holds a tile key {cascade[1], tile_y, tile_x}
// and a valid bit, since the group fixes cascade[0]. The use order is kept as one bit
// for every pair of slots that tells which of the two was used later, so slots used in
// the same cycle keep their order among themselves. The victim is the lowest invalid
// slot outside in_use, else the least recently used slot outside in_use.
module tag_table import sampler_pkg::*; (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   invalidate,
  input  logic                   clear_enable,
  input  logic [3:0]             clear_slot,
  input  logic                   write_enable,
  input  logic [3:0]             write_slot,
  input  logic [16:0]            write_key,
  input  logic [SLOTS-1:0]       touch,
  input  logic [SLOTS-1:0]       in_use,
  output logic [SLOTS-1:0]       entry_valid,
  output logic [SLOTS-1:0][16:0] entry_key,
  output logic [3:0]             victim
);

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  logic [SLOTS-1:0] write_mask;
  logic [SLOTS-1:0] clear_mask;
  logic [SLOTS-1:0] used;

  always_comb begin
    write_mask = '0;
    clear_mask = '0;
    write_mask[write_slot] = write_enable;
    clear_mask[clear_slot] = clear_enable;
  end

  assign used = touch | write_mask;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst || invalidate)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~clear_mask) | write_mask;
  end

  // Keys
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        key_clock;
    logic [16:0] stored_key;

    clock_gate u_key_gate (
      .clk       (clk),
      .enable    (write_mask[s]),
      .scan_en   (scan_en),
      .gated_clk (key_clock)
    );

    always_ff @(posedge key_clock) begin
      stored_key <= write_key;
    end

    assign entry_key[s] = stored_key;
  end

  // Use order
  logic [PAIRS-1:0]            later;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    assign older[i][i] = 1'b1;

    for (genvar j = i + 1; j < SLOTS; j++) begin : g_column
      localparam int PAIR = i * SLOTS - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (rst)
          later[PAIR] <= 1'b0;
        else if (used[i] != used[j])
          later[PAIR] <= used[i];
      end

      assign older[i][j] = ~later[PAIR];
      assign older[j][i] = later[PAIR];
    end
  end

  // Victim
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] oldest;
  logic [3:0]       first_free;
  logic [3:0]       oldest_slot;

  assign candidate = ~in_use;
  assign free = candidate & ~entry_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : g_oldest
    assign oldest[i] = candidate[i] && &(older[i] | ~candidate);
  end

  always_comb begin
    first_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s])
        first_free = 4'(s);
    end
  end

  always_comb begin
    oldest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (oldest[s])
        oldest_slot = oldest_slot | 4'(s);
    end
  end

  assign victim = (|free) ? first_free : oldest_slot;

endmodule
