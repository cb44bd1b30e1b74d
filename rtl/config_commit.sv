// Core side of the configuration commit
//
// The synchronized request loads the staging registers into the pending copy
// and raises the acknowledge, which falls again when the request does. A
// loaded pending copy holds off new fragments until the pipeline is empty,
// and is then applied to the active configuration. After a core reset a
// request that is already high is acknowledged without a copy.
module config_commit import sampler_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  sampler_config_t staging,
  input  logic            commit_request,
  output logic            commit_acknowledge,
  input  logic            pipeline_empty,
  output logic            accept_hold,
  output logic            apply,
  output sampler_config_t active_config
);

  // Request synchronizer
  logic request_synced;

  bit_sync u_request_sync (
    .clk    (clk),
    .rst    (rst),
    .level  (commit_request),
    .synced (request_synced)
  );

  // Settling after reset
  // The synchronizer output is valid from the third cycle after release
  // (settle_count 2). A request seen high in that cycle was raised before or
  // during the reset and is acknowledged without a copy.
  logic [1:0] settle_count;
  logic       first_look;
  logic       settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign first_look = settle_count == 2'd2;
  assign settled = settle_count == 2'd3;

  // Handshake
  logic load;

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      load <= settled & request_synced & ~commit_acknowledge & ~load;
      if (first_look & request_synced) begin
        commit_acknowledge <= 1'b1;
      end else if (load) begin
        commit_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        commit_acknowledge <= 1'b0;
      end
    end
  end

  // Pending copy
  // The staging registers are stable while load is high, so this is the
  // one path that the constraints bound with a maximum delay.
  sampler_config_t pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (load) begin
      pending <= staging;
    end
  end

  // Apply
  // The registered apply pulse loads the active copy, so pipeline_empty never
  // drives the wide enable. A fragment taken while apply is high reaches IN
  // after the load. A load in the cycle of the decision delays it by one.
  logic apply_now;

  assign apply_now = accept_hold & pipeline_empty & ~load;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_hold <= 1'b0;
      apply <= 1'b0;
    end else begin
      apply <= apply_now;
      if (load) begin
        accept_hold <= 1'b1;
      end else if (apply_now) begin
        accept_hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_config <= '0;
    end else if (apply) begin
      active_config <= pending;
    end
  end

endmodule
