// Simulation model of the 256 x 64 SRAM macro that writes whole words
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // An unknown write enable or address corrupts the whole array, as in the macro
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
        $display("%m: unknown control at %0t, we_in %b, addr_in %h", $time, we_in, addr_in);
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
