// Partition for one head. Pixel pairs from the front end become bank slots;
// once a frame's last slot has been written to all four banks, the peak
// engine searches, sends the records and clears the banks, and the front end
// is then resumed. The same clear runs alone after every core reset.
module erne_head
  import erne_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic [1:0]   head_index,

  input  logic [127:0] hd_data,
  input  logic         hd_valid,
  input  logic         hd_last,
  input  logic [3:0]   hd_frame,
  output logic         hd_ready,

  output logic [63:0]  pk_data,
  output logic         pk_valid,
  output logic         pk_last,
  input  logic         pk_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEAD_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [HEAD_SCAN_CHAINS-1:0] scan_out,

  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n
);

  typedef enum logic [1:0] {
    INITIAL,
    VOTING,
    DRAINING,
    SEARCHING
  } phase_t;

  logic core_rst_n;
  logic ring_rst_n;
  logic core_ready_ring;

  logic         resume;
  logic         slot_valid;
  logic [35:0]  slot_word;
  logic [39:0]  slot_weight;
  logic         frame_end;
  logic [3:0]   frame_number;
  logic         frame_boundary;
  logic         front_idle;

  logic [3:0]   bank_idle;
  logic [3:0]   rd_en;
  logic [35:0]  rd_word;
  logic [127:0] rd_data;
  logic         clear_en;
  logic [8:0]   clear_word;

  phase_t       phase;
  logic         start;
  logic         init_clear;
  logic         done;
  logic [7:0]   peaks_dropped;
  logic [31:0]  threshold;

  logic         reg_write;
  logic [7:0]   reg_address;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         commit_pending;
  logic [7:0]   ring_address;
  logic         ring_address_shadowed;

  assign scan_out = '0;

  // Resets
  erne_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_pin_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  erne_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_pin_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_n(ring_rst_n)
  );

  // Core reset state into the ring domain, both edges synchronized, so that
  // the ring node decides a packet's status on one copy at a ring edge
  erne_bit_sync u_core_ready (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_ready_ring)
  );

  // Front end
  erne_head_front #(
    .LANES(LANES)
  ) u_front (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hd_data(hd_data),
    .hd_valid(hd_valid),
    .hd_last(hd_last),
    .hd_frame(hd_frame),
    .hd_ready(hd_ready),
    .resume(resume),
    .slot_valid(slot_valid),
    .slot_word(slot_word),
    .slot_weight(slot_weight),
    .frame_end(frame_end),
    .frame_number(frame_number),
    .frame_boundary(frame_boundary),
    .idle(front_idle)
  );

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    erne_bank u_bank (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .upd_valid(slot_valid),
      .upd_word(slot_word[9*bank +: 9]),
      .upd_weight(slot_weight[10*bank +: 10]),
      .rd_en(rd_en[bank]),
      .rd_word(rd_word[9*bank +: 9]),
      .rd_data(rd_data[32*bank +: 32]),
      .clear_en(clear_en),
      .clear_word(clear_word),
      .idle(bank_idle[bank])
    );
  end

  // Frame sequence
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= INITIAL;
      init_clear <= 1'b0;
      start <= 1'b0;
      resume <= 1'b0;
    end else begin
      init_clear <= 1'b0;
      start <= 1'b0;
      resume <= 1'b0;
      case (phase)
        INITIAL: begin
          init_clear <= 1'b1;
          phase <= SEARCHING;
        end
        VOTING: begin
          if (frame_end) begin
            phase <= DRAINING;
          end
        end
        DRAINING: begin
          if (front_idle && bank_idle == '1) begin
            start <= 1'b1;
            phase <= SEARCHING;
          end
        end
        default: begin
          if (done) begin
            resume <= 1'b1;
            phase <= VOTING;
          end
        end
      endcase
    end
  end

  // Peak engine
  erne_peak_engine u_peak_engine (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start),
    .init_clear(init_clear),
    .frame_number(frame_number),
    .threshold(threshold),
    .rd_en(rd_en),
    .rd_word(rd_word),
    .rd_data(rd_data),
    .clear_en(clear_en),
    .clear_word(clear_word),
    .pk_data(pk_data),
    .pk_valid(pk_valid),
    .pk_last(pk_last),
    .pk_ready(pk_ready),
    .done(done),
    .peaks_dropped(peaks_dropped)
  );

  // Settings and ring node
  erne_head_settings u_settings (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .frame_boundary(frame_boundary),
    .peaks_dropped(peaks_dropped),
    .threshold(threshold),
    .commit_pending(commit_pending),
    .ring_address(ring_address),
    .ring_address_shadowed(ring_address_shadowed)
  );

  // The partition is hardened once, so its ring node number (1 to 4) is set
  // by the head_index pins, which the top ties off.
  erne_ring_node u_ring_node (
    .node(3'd1 + {1'b0, head_index}),
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .core_ready_ring(core_ready_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_address(ring_address),
    .ring_address_shadowed(ring_address_shadowed),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .reg_write(reg_write),
    .reg_read(),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .commit_pending(commit_pending)
  );

endmodule
