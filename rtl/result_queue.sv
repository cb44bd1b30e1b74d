// OUT stage of one lane: a seven-entry queue in front of the output register. Results
// go straight into the output register when the queue is empty, so an unstalled
// result shows at the port one cycle after BLEND. The two hold eight results, which
// is the lane's credit, so the queue never overflows.
module result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        in_valid,
  input  logic [15:0] in_result,
  output logic [15:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        leave
);

  localparam int DEPTH = 7;

  logic [DEPTH-1:0][15:0] entry;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;
  logic                   out_valid;
  logic                   out_free;
  logic                   queue_empty;
  logic                   load;
  logic                   push;
  logic                   pop;

  assign res_valid = port_enable && out_valid;
  assign leave = res_valid && res_ready;
  assign out_free = !out_valid || leave;
  assign queue_empty = count == 3'd0;
  assign pop = out_free && !queue_empty;
  assign load = out_free && (!queue_empty || in_valid);
  assign push = in_valid && !(out_free && queue_empty);

  // Queue head
  logic [15:0] head_result;

  always_comb begin
    head_result = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (head == 3'(i))
        head_result = entry[i];
    end
  end

  // Output register
  logic out_clock;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= load;
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    res_data <= queue_empty ? in_result : head_result;
  end

  // Queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [15:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && tail == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= in_result;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop)
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      if (push)
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
