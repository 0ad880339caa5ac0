// Configuration ring node. Every ring byte passes through two registers and
// leaves two clk_ring cycles later; a packet addressed to this node gets its
// status in byte 0 and, for a fetch, the read data in bytes 2 to 5. A taken
// write or read request is moved into the core domain through one holding
// register and a four-phase request/acknowledge handshake.
module erne_ring_node (
  input  logic [2:0]  node,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        core_ready_ring,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [7:0]  ring_address,
  input  logic        ring_address_shadowed,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        commit_pending
);

  import erne_pkg::*;

  // Clock domain crossings
  //   request: ring to core through erne_bit_sync, a level held until the
  //     acknowledge has been seen.
  //   acknowledge: core to ring through erne_bit_sync, a level that follows
  //     the synchronized request.
  //   hold_address, hold_read, hold_data: ring to core without synchronizer.
  //     They are written one ring cycle or more before request rises and not
  //     again until the acknowledge has fallen, and the core samples them only
  //     in the strobe cycle, two core edges after it has captured the request.
  //   read_capture: core to ring without synchronizer. The core loads it
  //     before acknowledge rises and only on a new request, and the ring
  //     copies it in the cycle it sees the synchronized acknowledge.
  //   commit_pending: core to ring through erne_bit_sync. It rises only
  //     through a COMMIT write from this node, and the node stays busy for
  //     longer than the synchronizer takes, so no shadow write can slip past.
  //   core_ready_ring: the core's reset state through the level's two-flop
  //     synchronizer, so it changes only at ring edges.

  logic       stage1_valid;
  logic [7:0] stage1_data;
  logic [2:0] stage1_index;
  logic       stage2_valid;
  logic [7:0] stage2_data;
  logic [2:0] stage2_index;
  logic [2:0] node_q;
  logic [2:0] next_index;

  logic        write_active;
  logic        read_launch;
  logic        fetch_active;
  logic        request;
  logic        request_dropped;
  logic        acknowledge_ring;
  logic        commit_pending_ring;
  logic        busy;
  logic        read_in_progress;
  logic [7:0]  hold_address;
  logic        hold_read;
  logic [31:0] hold_data;
  logic [31:0] read_data;

  logic       header_here;
  logic [1:0] operation;
  logic [1:0] status;
  logic       accept_write;
  logic       accept_read;
  logic       accept_fetch;
  logic       data_byte_in;
  logic       data_byte_out;
  logic [7:0] fetch_byte;

  logic        request_core;
  logic        acknowledge;
  logic        strobe;
  logic [31:0] read_capture;

  // Byte pipeline
  always_comb begin
    if (!stage1_valid) begin
      next_index = 3'd0;
    end else if (stage1_index == 3'd7) begin
      next_index = 3'd7;
    end else begin
      next_index = stage1_index + 3'd1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      stage1_valid <= 1'b0;
      stage1_data <= 8'd0;
      stage1_index <= 3'd0;
      stage2_valid <= 1'b0;
      stage2_data <= 8'd0;
      stage2_index <= 3'd0;
    end else begin
      stage1_valid <= ring_in_valid;
      stage1_data <= ring_in_data;
      stage1_index <= next_index;
      stage2_valid <= stage1_valid;
      stage2_data <= stage1_data;
      stage2_index <= stage1_index;
    end
  end

  assign ring_address = stage1_data;

  // Node number
  // The number comes from pins tied at the level above, so we register it
  // to keep the pins off the byte path.
  always_ff @(posedge clk_ring) begin
    node_q <= node;
  end

  // Header decision, made while byte 0 sits in stage 2 and byte 1 in stage 1
  assign header_here = stage2_valid
                     && stage2_index == 3'd0
                     && stage1_valid
                     && stage1_index == 3'd1
                     && stage2_data[7:5] == node_q
                     && stage2_data[2:1] == RING_STATUS_UNSEEN;
  assign operation = stage2_data[4:3];
  assign busy = write_active || read_launch || request || acknowledge_ring;
  assign read_in_progress = busy && hold_read;

  always_comb begin
    if (!core_ready_ring) begin
      status = RING_STATUS_IN_RESET;
    end else begin
      case (operation)
        RING_OP_WRITE: status = (busy || (commit_pending_ring && ring_address_shadowed)) ? RING_STATUS_BUSY : RING_STATUS_DONE;
        RING_OP_READ: status = busy ? RING_STATUS_BUSY : RING_STATUS_DONE;
        RING_OP_FETCH: status = read_in_progress ? RING_STATUS_BUSY : RING_STATUS_DONE;
        default: status = RING_STATUS_DONE;
      endcase
    end
  end

  assign accept_write = header_here && status == RING_STATUS_DONE && operation == RING_OP_WRITE;
  assign accept_read = header_here && status == RING_STATUS_DONE && operation == RING_OP_READ;
  assign accept_fetch = header_here && status == RING_STATUS_DONE && operation == RING_OP_FETCH;

  // Data bytes 2 to 5
  assign data_byte_in = stage1_valid && stage1_index >= 3'd2 && stage1_index <= 3'd5;
  assign data_byte_out = stage2_valid && stage2_index >= 3'd2 && stage2_index <= 3'd5;

  always_comb begin
    case (stage2_index)
      3'd2: fetch_byte = read_data[31:24];
      3'd3: fetch_byte = read_data[23:16];
      3'd4: fetch_byte = read_data[15:8];
      default: fetch_byte = read_data[7:0];
    endcase
  end

  // Outgoing byte
  assign ring_out_valid = stage2_valid;

  always_comb begin
    ring_out_data = stage2_data;
    if (header_here) begin
      ring_out_data[2:1] = status;
    end else if (fetch_active && data_byte_out) begin
      ring_out_data = fetch_byte;
    end
  end

  // A core reset abandons a write's request, so the write never lands after
  // it. A read request is kept and answered once the core is back, with the
  // register's value at that time.
  assign request_dropped = !core_ready_ring && !hold_read;

  // Packet state and request
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      write_active <= 1'b0;
      read_launch <= 1'b0;
      fetch_active <= 1'b0;
      request <= 1'b0;
    end else begin
      read_launch <= accept_read;

      if (accept_write) begin
        write_active <= 1'b1;
      end else if (!stage2_valid || stage2_index == 3'd5) begin
        write_active <= 1'b0;
      end

      if (accept_fetch) begin
        fetch_active <= 1'b1;
      end else if (!stage2_valid || stage2_index == 3'd5) begin
        fetch_active <= 1'b0;
      end

      // Requests rise a ring cycle after the holding register is written.
      if (request_dropped || acknowledge_ring) begin
        request <= 1'b0;
      end else if (read_launch) begin
        request <= 1'b1;
      end else if (write_active && stage2_valid && stage2_index == 3'd5) begin
        request <= 1'b1;
      end
    end
  end

  // Holding register, data without reset
  always_ff @(posedge clk_ring) begin
    if (accept_write || accept_read) begin
      hold_address <= stage1_data;
      hold_read <= accept_read;
    end

    if (write_active && data_byte_in) begin
      hold_data <= {hold_data[23:0], stage1_data};
    end

    if (request && acknowledge_ring && hold_read) begin
      read_data <= read_capture;
    end
  end

  erne_bit_sync u_acknowledge_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  erne_bit_sync u_commit_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(commit_pending),
    .q(commit_pending_ring)
  );

  // Core side of the handshake
  erne_bit_sync u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign strobe = request_core && !acknowledge;
  assign reg_write = strobe && !hold_read;
  assign reg_read = strobe && hold_read;
  assign reg_address = hold_address;
  assign reg_wdata = hold_data;

  always_ff @(posedge clk_core) begin
    if (reg_read) begin
      read_capture <= reg_rdata;
    end
  end

endmodule
