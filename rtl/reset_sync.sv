// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_n
);

  logic first_n;

  // The first stage resets to QN = 1 and the second sets to QN = 0, so the
  // output is low while reset_n is low and rises at the second edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (synced_n)
  );

endmodule
