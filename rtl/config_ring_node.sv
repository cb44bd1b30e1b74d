// Configuration ring node and staging registers, ring_clk domain
//
// Every byte from the ring is registered with its valid bit and sent on one
// ring cycle later. The registered byte also feeds a decoder that takes
// pairs of address and data bytes and writes the data into the staging
// registers, and a write to the commit register raises the commit request.
// An idle cycle returns the decoder to the address byte.
module config_ring_node import sampler_pkg::*; (
  input  logic            ring_clk,
  input  logic            ring_port_enable,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_valid,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_valid,
  output sampler_config_t staging,
  output logic            commit_request,
  input  logic            commit_acknowledge
);

  // Delayed reset
  // The logic resets from ring_port_enable delayed by two flops, so that an
  // asynchronous assertion reaches every flop below at the same edge. Only
  // the port gating uses ring_port_enable itself.
  logic [1:0] enable_delay;
  logic       logic_reset;

  always_ff @(posedge ring_clk) begin
    enable_delay <= {enable_delay[0], ring_port_enable};
  end

  assign logic_reset = ~enable_delay[1];

  // Byte capture and forwarding
  // After reset nothing is taken until an idle cycle has been seen, because
  // the node may come out of reset in the middle of a pair.
  logic       idle_seen;
  logic       byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      idle_seen <= 1'b0;
      byte_valid <= 1'b0;
      byte_data <= 8'd0;
    end else begin
      if (!ring_in_valid) begin
        idle_seen <= 1'b1;
      end
      byte_valid <= ring_in_valid & ring_port_enable & idle_seen;
      byte_data <= ring_in_data;
    end
  end

  assign ring_out_data = byte_data;
  assign ring_out_valid = byte_valid & ring_port_enable;

  // Pair decoder
  logic       expect_data;
  logic [7:0] address;
  logic       data_write;
  logic       register_write;
  logic       commit_write;

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      expect_data <= 1'b0;
      address <= 8'd0;
    end else if (!byte_valid) begin
      expect_data <= 1'b0;
    end else if (!expect_data) begin
      expect_data <= 1'b1;
      address <= byte_data;
    end else begin
      expect_data <= 1'b0;
    end
  end

  assign data_write = byte_valid & expect_data;
  assign register_write = data_write & ~address[7];
  assign commit_write = data_write & (address == 8'h80);

  // Staging registers
  // Bits of a field's top byte above its width are dropped, and offsets 29
  // to 31 of each cascade are reserved.
  logic [1:0] write_cascade;
  logic [4:0] write_offset;

  assign write_cascade = address[6:5];
  assign write_offset = address[4:0];

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      staging <= '0;
    end else if (register_write) begin
      case (write_offset)
        5'd0:  staging[write_cascade].x0[7:0] <= byte_data;
        5'd1:  staging[write_cascade].x0[15:8] <= byte_data;
        5'd2:  staging[write_cascade].x0[19:16] <= byte_data[3:0];
        5'd3:  staging[write_cascade].x1[7:0] <= byte_data;
        5'd4:  staging[write_cascade].x1[15:8] <= byte_data;
        5'd5:  staging[write_cascade].x1[19:16] <= byte_data[3:0];
        5'd6:  staging[write_cascade].y0[7:0] <= byte_data;
        5'd7:  staging[write_cascade].y0[15:8] <= byte_data;
        5'd8:  staging[write_cascade].y0[19:16] <= byte_data[3:0];
        5'd9:  staging[write_cascade].y1[7:0] <= byte_data;
        5'd10: staging[write_cascade].y1[15:8] <= byte_data;
        5'd11: staging[write_cascade].y1[19:16] <= byte_data[3:0];
        5'd12: staging[write_cascade].band[7:0] <= byte_data;
        5'd13: staging[write_cascade].band[15:8] <= byte_data;
        5'd14: staging[write_cascade].band[19:16] <= byte_data[3:0];
        5'd15: staging[write_cascade].recip[7:0] <= byte_data;
        5'd16: staging[write_cascade].recip[15:8] <= byte_data;
        5'd17: staging[write_cascade].scale_x[7:0] <= byte_data;
        5'd18: staging[write_cascade].scale_x[11:8] <= byte_data[3:0];
        5'd19: staging[write_cascade].scale_y[7:0] <= byte_data;
        5'd20: staging[write_cascade].scale_y[11:8] <= byte_data[3:0];
        5'd21: staging[write_cascade].offset_x[7:0] <= byte_data;
        5'd22: staging[write_cascade].offset_x[15:8] <= byte_data;
        5'd23: staging[write_cascade].offset_x[23:16] <= byte_data;
        5'd24: staging[write_cascade].offset_y[7:0] <= byte_data;
        5'd25: staging[write_cascade].offset_y[15:8] <= byte_data;
        5'd26: staging[write_cascade].offset_y[23:16] <= byte_data;
        5'd27: staging[write_cascade].bias[7:0] <= byte_data;
        5'd28: staging[write_cascade].bias[15:8] <= byte_data;
        default: ;
      endcase
    end
  end

  // Commit handshake
  // A commit written while the previous acknowledge is still seen high is
  // dropped, because raising the request then would break the four phases.
  logic acknowledge_synced;

  bit_sync u_acknowledge_sync (
    .clk    (ring_clk),
    .rst    (logic_reset),
    .level  (commit_acknowledge),
    .synced (acknowledge_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (logic_reset) begin
      commit_request <= 1'b0;
    end else if (acknowledge_synced) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end
  end

endmodule
