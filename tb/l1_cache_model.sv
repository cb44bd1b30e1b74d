`timescale 1ns/1ps

// L1 side of the miss and fill channels
module l1_cache_model import sampler_tb_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  miss_data,
  input  logic         miss_valid,
  output logic         miss_ready,
  output logic [255:0] fill_data,
  output logic         fill_valid,
  input  logic         fill_ready
);

  // Settings that the test changes as it goes
  int latency = 16;
  int latency_spread = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  logic [31:0] random_state = 32'h2545F491;

  int errors = 0;
  int requests = 0;
  int cancelled = 0;
  logic outstanding = 1'b0;
  logic [31:0] request = '0;
  int beat = 0;
  int countdown = 0;
  longint cycle = 0;
  longint last_beat_cycle = -1;
  int release_edges = 0;
  logic reset_seen = 1'b0;
  logic hold_miss = 1'b0;
  logic [31:0] held_miss = '0;

  initial begin
    miss_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at %0t, L1 model: %s", $realtime, message);
  endfunction

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    logic fill_move;
    logic miss_move;
    cycle++;
    fill_move = fill_valid && fill_ready === 1'b1;
    miss_move = miss_valid === 1'b1 && miss_ready;

    if (!rst_n) begin
      // A core reset cancels the request and every beat still owed
      if (outstanding)
        cancelled++;
      outstanding = 1'b0;
      beat = 0;
      hold_miss = 1'b0;
      release_edges = 0;
      fill_valid <= #(INPUT_SKEW_NS) 1'b0;
    end else begin
      if (hold_miss && !reset_seen && (miss_valid !== 1'b1 || miss_data !== held_miss))
        fail($sformatf("miss request %h withdrawn or changed to %h before its transfer", held_miss, miss_data));

      if (release_edges >= 2 && fill_ready === 1'b1 && !outstanding && miss_valid !== 1'b1)
        fail("fill_ready high with no request outstanding");

      if (fill_move) begin
        beat++;
        if (beat == FILL_BEATS) begin
          outstanding = 1'b0;
          last_beat_cycle = cycle;
        end
      end

      if (miss_move) begin
        if (outstanding)
          fail($sformatf("request %h while request %h still has %0d beats to come", miss_data, request, FILL_BEATS - beat));
        if (cycle == last_beat_cycle)
          fail($sformatf("request %h moved at the edge of the last beat", miss_data));
        if (miss_data[31:18] != 0)
          fail($sformatf("request %h has bits set above bit 17", miss_data));
        if ($isunknown(miss_data))
          fail($sformatf("request %h has unknown bits", miss_data));
        outstanding = 1'b1;
        request = miss_data;
        beat = 0;
        countdown = latency - 1 + (latency_spread > 0 ? int'(next_random(random_state) % latency_spread) : 0);
        requests++;
      end

      hold_miss = miss_valid === 1'b1 && !miss_ready;
      held_miss = miss_data;

      // A word stays on the channel until it moves
      if (!(fill_valid && !fill_move)) begin
        if (outstanding && beat < FILL_BEATS && countdown <= 0 && !chance(random_state, gap_percent)) begin
          fill_valid <= #(INPUT_SKEW_NS) 1'b1;
          fill_data <= #(INPUT_SKEW_NS) fill_beat(request, beat);
        end else begin
          fill_valid <= #(INPUT_SKEW_NS) 1'b0;
          if (countdown > 0)
            countdown--;
        end
      end

      if (release_edges < 1000)
        release_edges++;
    end

    reset_seen = !rst_n;
    miss_ready <= #(INPUT_SKEW_NS) !chance(random_state, stall_percent);
  end

endmodule
