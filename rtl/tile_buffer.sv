// Depth tile buffer: eight banks with their read and held registers. A bank's read
// register takes the SRAM word in the cycle after the bank was read, and its held
// register takes the old contents of the read register at the same edge. A fill beat
// is split into one word per bank of its group and written into all four at once.
module tile_buffer import sampler_pkg::*; (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [GROUPS-1:0][BANKS-1:0]        read_enable,
  input  logic [GROUPS-1:0][BANKS-1:0][7:0]   read_address,
  input  logic [GROUPS-1:0]                   fill_write,
  input  logic [7:0]                          fill_address,
  input  logic [255:0]                        fill_beat,
  output logic [GROUPS-1:0][BANKS-1:0][63:0]  read_word,
  output logic [GROUPS-1:0][BANKS-1:0][63:0]  held_word
);

  // Fill words: texel (bx, by) of the beat goes to bank {by[0], bx[0]},
  // word lane {by[1], bx[1]}
  logic [BANKS-1:0][63:0] fill_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane16 = 0; lane16 < 4; lane16++) begin
        fill_word[b][16 * lane16 +: 16] =
          fill_beat[16 * (4 * (2 * (lane16 / 2) + b / 2) + 2 * (lane16 % 2) + b % 2) +: 16];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [63:0] sram_word;
      logic        was_read;
      logic        word_clock;
      logic [63:0] read_register;
      logic [63:0] held_register;

      // Reads and fills never share a cycle
      sram_bank u_sram (
        .clk          (clk),
        .chip_enable  (read_enable[g][b] || fill_write[g]),
        .write_enable (fill_write[g]),
        .address      (fill_write[g] ? fill_address : read_address[g][b]),
        .write_data   (fill_word[b]),
        .read_data    (sram_word)
      );

      always_ff @(posedge clk) begin
        if (rst)
          was_read <= 1'b0;
        else
          was_read <= read_enable[g][b];
      end

      clock_gate u_word_gate (
        .clk       (clk),
        .enable    (was_read),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock) begin
        read_register <= sram_word;
        held_register <= read_register;
      end

      assign read_word[g][b] = read_register;
      assign held_word[g][b] = held_register;
    end
  end

endmodule
