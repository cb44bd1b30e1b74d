// Miss handler: one tile at a time, from the request to the tag write. When the
// address register misses, it takes the first missing tile and the victim slot of its
// group, clears that tag and sends the request. The 16 fill beats are registered and
// written into the group's four banks one cycle later, and the last write also writes
// the tag and patches the slot into every waiting address entry.
module miss_handler import sampler_pkg::*; (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       port_enable,
  input  logic                       scan_en,

  // Address stage and tag tables
  input  logic                       miss_pending,
  input  logic                       miss_group,
  input  logic [16:0]                miss_key,
  input  logic [GROUPS-1:0][3:0]     victim,
  output logic                       idle,
  output logic                       clear_enable,
  output logic                       group,
  output logic [3:0]                 slot,
  output logic [16:0]                key,
  output logic                       tag_write,

  // Bank writes
  output logic [GROUPS-1:0]          fill_write,
  output logic [7:0]                 fill_address,
  output logic [255:0]               fill_beat,

  // L1 ports
  input  logic [255:0]               fill_data,
  input  logic                       fill_valid,
  output logic                       fill_ready,
  output logic [31:0]                miss_data,
  output logic                       miss_valid,
  input  logic                       miss_ready
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    FILL
  } state_t;

  state_t     state;
  logic       request_valid;
  logic       fill_open;
  logic       beat_valid;
  logic [3:0] beats_taken;
  logic [3:0] beats_written;
  logic       start;
  logic       request_taken;
  logic       beat_taken;
  logic       last_write;

  assign idle = state == IDLE;
  assign start = idle && miss_pending;
  assign request_taken = miss_valid && miss_ready;
  assign beat_taken = fill_valid && fill_ready;
  assign last_write = beat_valid && beats_written == 4'd15;

  // State
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (miss_pending) state <= REQUEST;
        REQUEST: if (request_taken) state <= FILL;
        FILL:    if (last_write) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // Tile and victim
  always_ff @(posedge clk) begin
    if (start) begin
      group <= miss_group;
      key <= miss_key;
      slot <= victim[miss_group];
    end
  end

  assign clear_enable = start;

  // Request
  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else if (start)
      request_valid <= 1'b1;
    else if (request_taken)
      request_valid <= 1'b0;
  end

  assign miss_valid = port_enable && request_valid;
  assign miss_data = {14'b0, key[16], group, key[15:0]};

  // Fill beats
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open <= 1'b0;
      beat_valid <= 1'b0;
      beats_taken <= '0;
      beats_written <= '0;
    end else begin
      if (request_taken)
        fill_open <= 1'b1;
      else if (beat_taken && beats_taken == 4'd15)
        fill_open <= 1'b0;

      if (beat_taken)
        beats_taken <= beats_taken + 4'd1;

      beat_valid <= beat_taken;

      if (beat_valid)
        beats_written <= beats_written + 4'd1;
    end
  end

  assign fill_ready = port_enable && fill_open;

  logic beat_clock;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_taken),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    fill_beat <= fill_data;
  end

  // Bank writes and the tag write with the last beat
  for (genvar g = 0; g < GROUPS; g++) begin : g_write
    assign fill_write[g] = beat_valid && group == 1'(g);
  end

  assign fill_address = {slot, beats_written};
  assign tag_write = last_write;

endmodule
