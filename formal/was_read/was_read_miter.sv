// Release 1.2's tile buffer against tile_buffer_mutant, side by side behind one bank
// scheduler, each with its own crossbar per lane. The SRAM read data, the scheduler's
// inputs and the reset are free and shared, and both copies start from the same state.
// The clock gates act as enables (make_sources.py).
//
// The cut: read_word and held_word go only to the crossbars, and the crossbars' outputs go
// only to the depth filters, apart from busy. A filter reads the texels of a footprint
// only where needed is set (texel_lit), so the texels of an unneeded footprint are left out
// of the compare. Past the filters (blend, result queue, the ports and the result credit
// back to the scheduler) every input is a filter output or a shared input, so equal
// compared outputs mean equal ports. Nothing of the tile buffer reaches the scheduler or
// the SRAMs, which is why one scheduler and one set of read data serve both copies.

// Compared outputs of one lane's crossbar
`define LANE_OUT_BITS 318

module was_read_miter import sampler_pkg::*; #(
  parameter int                      LANES = 2,
  parameter logic [GROUPS*BANKS-1:0] SET_BANKS = 8'b0000_0010,
  parameter bit                      FORCED = 1'b0,
  parameter bit                      RESET_START = 1'b0
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         apply,

  // TAG register and lookup
  input  logic [LANES-1:0]                             tag_valid,
  input  logic [LANES-1:0][7:0]                        tag_tag,
  input  logic [LANES-1:0]                             tag_in_cascade,
  input  logic [LANES-1:0][7:0]                        tag_blend_weight,
  input  logic [LANES-1:0]                             tag_selected_group,
  input  logic [LANES-1:0][GROUPS-1:0]                 tag_needed,
  input  logic [LANES-1:0][GROUPS-1:0]                 tag_cascade_high,
  input  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]       tag_tile_x,
  input  logic [LANES-1:0][GROUPS-1:0][1:0][7:0]       tag_tile_y,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] tag_block,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][1:0] tag_texel,
  input  logic [LANES-1:0][1:0][1:0]                   tag_origin_odd,
  input  logic [LANES-1:0][1:0][3:0][16:0]             tag_weight,
  input  logic [LANES-1:0][1:0][15:0]                  tag_reference,
  input  logic [LANES-1:0][1:0]                        tag_compare,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      tag_hit,
  input  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][3:0] tag_slot,

  // Miss handler and result queues
  input  logic                                         handler_idle,
  input  logic                                         patch_enable,
  input  logic                                         patch_group,
  input  logic [16:0]                                  patch_key,
  input  logic [3:0]                                   patch_slot,
  input  logic [GROUPS-1:0]                            fill_write,
  input  logic [7:0]                                   fill_address,
  input  logic [255:0]                                 fill_beat,
  input  logic [LANES-1:0]                             result_leave
);

  logic started = 1'b0;

  // Mission mode only. With scan_en high every gate opens and the crossbar registers
  // take whatever the banks hold, valid or not, so the reset load would show; in the
  // stitched netlist those cycles shift the chains instead.
  logic scan_en;

  assign scan_en = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Shared scheduler
  logic [LANES-1:0]                             issue;
  logic [GROUPS-1:0][BANKS-1:0]                 read_enable;
  logic [GROUPS-1:0][BANKS-1:0][7:0]            read_address;
  logic [LANES-1:0][7:0]                        addr_tag;
  logic [LANES-1:0]                             addr_in_cascade;
  logic [LANES-1:0][7:0]                        addr_blend_weight;
  logic [LANES-1:0]                             addr_selected_group;
  logic [LANES-1:0][GROUPS-1:0]                 addr_needed;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0][1:0] addr_texel;
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0]      addr_use_held;
  logic [LANES-1:0][1:0][1:0]                   addr_origin_odd;
  logic [LANES-1:0][1:0][3:0][16:0]             addr_weight;
  logic [LANES-1:0][1:0][15:0]                  addr_reference;
  logic [LANES-1:0][1:0]                        addr_compare;

  bank_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .apply              (apply),
    .tag_valid          (tag_valid),
    .tag_tag            (tag_tag),
    .tag_in_cascade     (tag_in_cascade),
    .tag_blend_weight   (tag_blend_weight),
    .tag_selected_group (tag_selected_group),
    .tag_needed         (tag_needed),
    .tag_cascade_high   (tag_cascade_high),
    .tag_tile_x         (tag_tile_x),
    .tag_tile_y         (tag_tile_y),
    .tag_block          (tag_block),
    .tag_texel          (tag_texel),
    .tag_origin_odd     (tag_origin_odd),
    .tag_weight         (tag_weight),
    .tag_reference      (tag_reference),
    .tag_compare        (tag_compare),
    .tag_hit            (tag_hit),
    .tag_slot           (tag_slot),
    .handler_idle       (handler_idle),
    .patch_enable       (patch_enable),
    .patch_group        (patch_group),
    .patch_key          (patch_key),
    .patch_slot         (patch_slot),
    .fill_write         (fill_write),
    .miss_pending       (),
    .miss_group         (),
    .miss_key           (),
    .slot_in_use        (),
    .slot_touch         (),
    .result_leave       (result_leave),
    .advance            (),
    .valid              (),
    .issue              (issue),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .tag                (addr_tag),
    .in_cascade         (addr_in_cascade),
    .blend_weight       (addr_blend_weight),
    .selected_group     (addr_selected_group),
    .needed             (addr_needed),
    .texel              (addr_texel),
    .use_held           (addr_use_held),
    .origin_odd         (addr_origin_odd),
    .weight             (addr_weight),
    .reference          (addr_reference),
    .compare            (addr_compare)
  );

  // Both tile buffers
  logic [GROUPS-1:0][BANKS-1:0][63:0] reference_read_word;
  logic [GROUPS-1:0][BANKS-1:0][63:0] reference_held_word;
  logic [GROUPS-1:0][BANKS-1:0][63:0] mutant_read_word;
  logic [GROUPS-1:0][BANKS-1:0][63:0] mutant_held_word;

  tile_buffer u_reference_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_beat    (fill_beat),
    .read_word    (reference_read_word),
    .held_word    (reference_held_word)
  );

  tile_buffer_mutant #(
    .SET_BANKS (SET_BANKS),
    .FORCED    (FORCED)
  ) u_mutant_buffer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_beat    (fill_beat),
    .read_word    (mutant_read_word),
    .held_word    (mutant_held_word)
  );

  // Both macros of a bank see the same inputs, so they give the same data
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_comb begin
        assume (u_mutant_buffer.g_group[g].g_bank[b].sram_word
                == u_reference_buffer.g_group[g].g_bank[b].sram_word);

        // Power-up state: one chip, so both copies start alike
        if (!started)
          assume ({u_mutant_buffer.g_group[g].g_bank[b].was_read,
                   u_mutant_buffer.g_group[g].g_bank[b].read_register,
                   u_mutant_buffer.g_group[g].g_bank[b].held_register}
                  == {u_reference_buffer.g_group[g].g_bank[b].was_read,
                      u_reference_buffer.g_group[g].g_bank[b].read_register,
                      u_reference_buffer.g_group[g].g_bank[b].held_register});
      end
    end
  end

  // Crossbar of each lane, twice
`define CROSSBAR_CONTROL(x) {x.rd_valid, x.rd_tag, x.rd_in_cascade, x.rd_blend_weight, \
    x.rd_selected_group, x.rd_needed, x.rd_texel, x.rd_use_held, x.rd_origin_odd, x.rd_weight, \
    x.rd_reference, x.rd_compare, x.rdq_valid, x.rdq_tag, x.rdq_in_cascade, x.rdq_blend_weight, \
    x.rdq_selected_group, x.rdq_needed, x.rdq_texel, x.rdq_use_held, x.rdq_origin_odd, \
    x.rdq_weight, x.rdq_reference, x.rdq_compare, x.xbar_valid, x.xbar_tag, x.xbar_in_cascade, \
    x.xbar_blend_weight, x.xbar_selected_group, x.xbar_needed, x.xbar_origin_odd, x.xbar_weight, \
    x.xbar_reference, x.xbar_compare}
`define CROSSBAR_STATE(x) {`CROSSBAR_CONTROL(x), x.xbar_texel}

  logic [LANES-1:0] lane_equal;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [`LANE_OUT_BITS-1:0] reference_out;
    logic [`LANE_OUT_BITS-1:0] mutant_out;
    logic                      reference_busy;
    logic                      mutant_busy;

    was_read_lane u_reference (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .issue                (issue[lane]),
      .issue_tag            (addr_tag[lane]),
      .issue_in_cascade     (addr_in_cascade[lane]),
      .issue_blend_weight   (addr_blend_weight[lane]),
      .issue_selected_group (addr_selected_group[lane]),
      .issue_needed         (addr_needed[lane]),
      .issue_texel          (addr_texel[lane]),
      .issue_use_held       (addr_use_held[lane]),
      .issue_origin_odd     (addr_origin_odd[lane]),
      .issue_weight         (addr_weight[lane]),
      .issue_reference      (addr_reference[lane]),
      .issue_compare        (addr_compare[lane]),
      .read_word            (reference_read_word),
      .held_word            (reference_held_word),
      .out                  (reference_out),
      .busy                 (reference_busy)
    );

    was_read_lane u_mutant (
      .clk                  (clk),
      .rst                  (rst),
      .scan_en              (scan_en),
      .issue                (issue[lane]),
      .issue_tag            (addr_tag[lane]),
      .issue_in_cascade     (addr_in_cascade[lane]),
      .issue_blend_weight   (addr_blend_weight[lane]),
      .issue_selected_group (addr_selected_group[lane]),
      .issue_needed         (addr_needed[lane]),
      .issue_texel          (addr_texel[lane]),
      .issue_use_held       (addr_use_held[lane]),
      .issue_origin_odd     (addr_origin_odd[lane]),
      .issue_weight         (addr_weight[lane]),
      .issue_reference      (addr_reference[lane]),
      .issue_compare        (addr_compare[lane]),
      .read_word            (mutant_read_word),
      .held_word            (mutant_held_word),
      .out                  (mutant_out),
      .busy                 (mutant_busy)
    );

    always_comb
      if (!started)
        assume (`CROSSBAR_STATE(u_mutant.u_crossbar) == `CROSSBAR_STATE(u_reference.u_crossbar));

    assign lane_equal[lane] = {mutant_busy, mutant_out} == {reference_busy, reference_out};
  end

  // The property
  always_comb
    assert (&lane_equal);

  // Lemmas, proven with the property, that make it inductive. They hold from the first
  // edge on, as a start with reset has cleared the pipeline by then. A bank's common and
  // common_held mark a read and a held register that hold the same word in both copies, as
  // they do at the start and after a load in both. The lemmas are left out with was_read
  // forced, where they do not hold, so that its counterexample ends at the property.
  if (!FORCED) begin : g_lemma
    logic                         after_reset;
    logic [GROUPS-1:0][BANKS-1:0] common = '1;
    logic [GROUPS-1:0][BANKS-1:0] common_held = '1;

    always_ff @(posedge clk)
      after_reset <= rst;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic reference_load;
        logic mutant_load;

        assign reference_load = u_reference_buffer.g_group[g].g_bank[b].was_read;
        assign mutant_load = u_mutant_buffer.g_group[g].g_bank[b].was_read;

        always_ff @(posedge clk) begin
          if (reference_load && mutant_load) begin
            common[g][b] <= 1'b1;
            common_held[g][b] <= common[g][b];
          end else if (reference_load != mutant_load) begin
            common[g][b] <= 1'b0;
            common_held[g][b] <= 1'b0;
          end
        end

        // Banks and the scheduler's held words
        always_comb begin
          if (started) begin
            assert (reference_load == mutant_load || after_reset);
            if (common[g][b])
              assert (u_mutant_buffer.g_group[g].g_bank[b].read_register
                      == u_reference_buffer.g_group[g].g_bank[b].read_register);
            if (common_held[g][b])
              assert (u_mutant_buffer.g_group[g].g_bank[b].held_register
                      == u_reference_buffer.g_group[g].g_bank[b].held_register);
            if (u_scheduler.held_valid[g][b])
              assert (reference_load == mutant_load && (reference_load || common[g][b]));
          end
        end

        // A needed word on its way through RD and RDQ
        for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
          always_comb begin
            if (started && g_lane[lane].u_reference.u_crossbar.rd_valid
                && g_lane[lane].u_reference.u_crossbar.rd_needed[g]) begin
              if (g_lane[lane].u_reference.u_crossbar.rd_use_held[g][b])
                assert (reference_load && mutant_load && common[g][b]);
              else
                assert (reference_load == mutant_load && (reference_load || common[g][b]));
            end
            if (started && g_lane[lane].u_reference.u_crossbar.rdq_valid
                && g_lane[lane].u_reference.u_crossbar.rdq_needed[g])
              assert (g_lane[lane].u_reference.u_crossbar.rdq_use_held[g][b]
                      ? common_held[g][b] : common[g][b]);
          end
        end
      end
    end

    // Crossbar registers
    for (genvar lane = 0; lane < LANES; lane++) begin : g_crossbar
      always_comb begin
        if (started) begin
          assert (`CROSSBAR_CONTROL(g_lane[lane].u_mutant.u_crossbar)
                  == `CROSSBAR_CONTROL(g_lane[lane].u_reference.u_crossbar));
          for (int g = 0; g < GROUPS; g++)
            if (g_lane[lane].u_reference.u_crossbar.xbar_needed[g])
              assert (g_lane[lane].u_mutant.u_crossbar.xbar_texel[g]
                      == g_lane[lane].u_reference.u_crossbar.xbar_texel[g]);
        end
      end
    end
  end

  // Reset at the first edge, or a zero start with reset free
  always_comb
    if (RESET_START && !started)
      assume (rst);

endmodule

// One lane's crossbar, its outputs in one word with the texels of an unneeded footprint
// cleared
module was_read_lane import sampler_pkg::*; (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               issue,
  input  logic [7:0]                         issue_tag,
  input  logic                               issue_in_cascade,
  input  logic [7:0]                         issue_blend_weight,
  input  logic                               issue_selected_group,
  input  logic [GROUPS-1:0]                  issue_needed,
  input  logic [GROUPS-1:0][BANKS-1:0][1:0]  issue_texel,
  input  logic [GROUPS-1:0][BANKS-1:0]       issue_use_held,
  input  logic [1:0][1:0]                    issue_origin_odd,
  input  logic [1:0][3:0][16:0]              issue_weight,
  input  logic [1:0][15:0]                   issue_reference,
  input  logic [1:0]                         issue_compare,
  input  logic [GROUPS-1:0][BANKS-1:0][63:0] read_word,
  input  logic [GROUPS-1:0][BANKS-1:0][63:0] held_word,
  output logic [`LANE_OUT_BITS-1:0]                out,
  output logic                               busy
);

  logic                  valid;
  logic [7:0]            tag;
  logic                  in_cascade;
  logic [7:0]            blend_weight;
  logic [1:0]            needed;
  logic [1:0][3:0][15:0] texel_depth;
  logic [1:0][3:0][16:0] weight;
  logic [1:0][15:0]      reference;
  logic [1:0]            compare;
  logic [1:0][3:0][15:0] read_texel;

  fetch_crossbar u_crossbar (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .issue                (issue),
    .issue_tag            (issue_tag),
    .issue_in_cascade     (issue_in_cascade),
    .issue_blend_weight   (issue_blend_weight),
    .issue_selected_group (issue_selected_group),
    .issue_needed         (issue_needed),
    .issue_texel          (issue_texel),
    .issue_use_held       (issue_use_held),
    .issue_origin_odd     (issue_origin_odd),
    .issue_weight         (issue_weight),
    .issue_reference      (issue_reference),
    .issue_compare        (issue_compare),
    .read_word            (read_word),
    .held_word            (held_word),
    .valid                (valid),
    .tag                  (tag),
    .in_cascade           (in_cascade),
    .blend_weight         (blend_weight),
    .needed               (needed),
    .texel_depth          (texel_depth),
    .weight               (weight),
    .reference            (reference),
    .compare              (compare),
    .busy                 (busy)
  );

  for (genvar footprint = 0; footprint < 2; footprint++) begin : g_footprint
    assign read_texel[footprint] = needed[footprint] ? texel_depth[footprint] : '0;
  end

  assign out = {valid, tag, in_cascade, blend_weight, needed, read_texel, weight, reference, compare};

endmodule

// The gate as its enable: make_sources.py clocks the registers behind it by clk and
// loads them while this output is high. The latch holds the enable of the cycle that
// ends at the edge, so both load in the same cycles.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = enable || scan_en;

endmodule

// The macro with its contents free: its read data is left undriven and the job script
// makes it a free input
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
