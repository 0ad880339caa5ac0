// Four-state check that no control output of erne_top is unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  import erne_pkg::*;

  localparam int SCAN_WIDTH = TOP_SCAN_CHAINS + 4 * HEAD_SCAN_CHAINS;
  localparam int CHECK_CYCLES = 1500;

  logic clk_core = 1'b0;
  logic clk_pt = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_pt_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic [3:0][127:0] h_data = '0;
  logic [3:0][3:0] h_frame = '0;
  logic [3:0] h_valid = '0;
  logic [3:0] h_last = '0;
  logic [3:0] h_ready;
  logic [63:0] pl_tdata;
  logic pl_tvalid;
  logic pl_tlast;
  logic pl_tready = 1'b1;
  logic [191:0] pt_in = '0;
  logic [191:0] pt_out;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SCAN_WIDTH-1:0] scan_out;

  erne_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pt         (clk_pt),
    .rst_pt_n       (rst_pt_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .h0_data        (h_data[0]),
    .h0_valid       (h_valid[0]),
    .h0_last        (h_last[0]),
    .h0_frame       (h_frame[0]),
    .h0_ready       (h_ready[0]),
    .h1_data        (h_data[1]),
    .h1_valid       (h_valid[1]),
    .h1_last        (h_last[1]),
    .h1_frame       (h_frame[1]),
    .h1_ready       (h_ready[1]),
    .h2_data        (h_data[2]),
    .h2_valid       (h_valid[2]),
    .h2_last        (h_last[2]),
    .h2_frame       (h_frame[2]),
    .h2_ready       (h_ready[2]),
    .h3_data        (h_data[3]),
    .h3_valid       (h_valid[3]),
    .h3_last        (h_last[3]),
    .h3_frame       (h_frame[3]),
    .h3_ready       (h_ready[3]),
    .pl_tdata       (pl_tdata),
    .pl_tvalid      (pl_tvalid),
    .pl_tlast       (pl_tlast),
    .pl_tready      (pl_tready),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({SCAN_WIDTH{1'b0}}),
    .scan_out       (scan_out)
  );

  always #3.90625 clk_core = ~clk_core;
  always #3.33335 clk_pt = ~clk_pt;
  always #25.0 clk_ring = ~clk_ring;

  int unknown = 0;
  int checked = 0;
  int ready_cycles = 0;
  int ring_bytes = 0;
  bit checking = 1'b0;

  // Control outputs at every edge of their clock once the resets have ended
  always @(posedge clk_core)
    if (checking) begin
      checked++;
      if ($isunknown({h_ready, pl_tvalid, pl_tlast})) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown core control output at %0t: ready %b pl_tvalid %b pl_tlast %b", $realtime, h_ready,
                   pl_tvalid, pl_tlast);
      end
      if (h_ready[0] === 1'b1)
        ready_cycles++;
    end

  always @(posedge clk_ring)
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown ring_out_valid at %0t", $realtime);
      end
      if (ring_out_valid === 1'b1)
        ring_bytes++;
    end

  // A ring packet to the last partition and back
  task automatic ring_read_status();
    logic [47:0] packet;
    packet = {3'd4, RING_OP_READ, RING_STATUS_UNSEEN, 1'b0, REG_STATUS, 32'h0};
    for (int index = 0; index < RING_PACKET_BYTES; index++) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[47 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
  endtask

  initial begin
    // The reset is left out on request, to show that the check can fail
    if (!$test$plusargs("skip_reset")) begin
      #0.1;
      rst_core_n = 1'b0;
      rst_pt_n = 1'b0;
      rst_ring_n = 1'b0;
      #250;
      rst_core_n = 1'b1;
      rst_pt_n = 1'b1;
      rst_ring_n = 1'b1;
    end
    repeat (3) @(posedge clk_ring);
    checking = 1'b1;

    // Idle heads, one offered pair, and a ring packet
    ring_read_status();
    @(posedge clk_core);
    #1;
    h_valid = 4'b0001;
    h_data[0] = {64'h0, 16'h8000, 16'h0, 16'h0, 16'd1000};
    repeat (CHECK_CYCLES) @(posedge clk_core);

    if (unknown > 0) begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs in %0d core cycles after reset", unknown, checked);
      $error("unknown control output after reset");
    end else if (ready_cycles == 0 || ring_bytes != RING_PACKET_BYTES) begin
      $display("FOUR-STATE FAIL: h0_ready high for %0d cycles and %0d ring bytes back, expected some and %0d",
               ready_cycles, ring_bytes, RING_PACKET_BYTES);
      $error("the design did not come out of reset");
    end else begin
      $display("FOUR-STATE PASS: no unknown control output in %0d core cycles after reset (h0_ready high %0d cycles, ring packet back)",
               checked, ready_cycles);
    end
    $finish;
  end

endmodule
