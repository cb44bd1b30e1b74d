// Two-flop synchronizer for a single level
module bit_sync (
  input  logic clk,
  input  logic rst,
  input  logic level,
  output logic synced
);

  logic first;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      synced <= 1'b0;
    end else begin
      first <= level;
      synced <= first;
    end
  end

endmodule
