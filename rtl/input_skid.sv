// Two-entry skid buffer of the IN stage
//
// The port writes the two entries in turn and the head is read in the same
// order. Writes follow the port handshake alone, so a stall in the cycle of a
// transfer can never lose the fragment. frag_ready is the registered "not
// full" flag, so it never waits on advance.
module input_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_enable,
  input  logic        scan_en,
  input  logic [63:0] frag_data,
  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic        accept_hold,
  input  logic        advance,
  output logic [63:0] head_data,
  output logic        head_valid,
  output logic        occupied
);

  logic       space;
  logic [1:0] entry_valid;
  logic [1:0] next_valid;
  logic       write_pointer;
  logic       read_pointer;
  logic       write;
  logic       read;

  logic [63:0] entry_data [2];

  // Port handshake
  assign frag_ready = space & port_enable & ~accept_hold;
  assign write = frag_valid & frag_ready;

  // Entry storage
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [63:0] stored;

    assign entry_write = write & (write_pointer == 1'(index));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= frag_data;
    end

    assign entry_data[index] = stored;
  end

  // Head of the buffer
  assign head_valid = entry_valid[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign read = advance & head_valid;
  assign occupied = |entry_valid;

  // Occupancy
  always_comb begin
    next_valid = entry_valid;
    if (read) begin
      next_valid[read_pointer] = 1'b0;
    end
    if (write) begin
      next_valid[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      space <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      space <= ~&next_valid;
      if (write) begin
        write_pointer <= ~write_pointer;
      end
      if (read) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

endmodule
