// Self-checking testbench of erne_ring_node
`timescale 1ns/1ps
module tb_ring_node;

  import erne_pkg::*;

  localparam logic [2:0] NODE = 3'd2;
  localparam int TIMEOUT_RING_CYCLES = 40;
  localparam real RING_PERIOD_NS = 50.0;

  // +core_period_ns=N runs the short busy sequence with a slower core clock
  real core_period_ns = 7.8125;
  bit slow_core = 1'b0;
  int handshake_limit = TIMEOUT_RING_CYCLES;

  // Clocks and resets
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic core_clock_run = 1'b1;
  logic rst_ring_pin_n = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_ring_n;
  logic rst_core_n;
  logic core_ready_ring;

  always #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;

  // The core clock can be held low to keep a handshake open.
  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period_ns)) begin
      slow_core = 1'b1;
      // Four core cycles each way, as the handshake needs, plus the ring's own cycles
      handshake_limit = TIMEOUT_RING_CYCLES + int'(8.0 * core_period_ns / RING_PERIOD_NS);
    end
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_run || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  erne_reset_sync u_ring_reset (.clk(clk_ring), .rst_pin_n(rst_ring_pin_n), .scan_mode(1'b0), .rst_n(rst_ring_n));
  erne_reset_sync u_core_reset (.clk(clk_core), .rst_pin_n(rst_core_pin_n), .scan_mode(1'b0), .rst_n(rst_core_n));
  erne_reset_sync u_core_ready (.clk(clk_ring), .rst_pin_n(rst_core_pin_n), .scan_mode(1'b0), .rst_n(core_ready_ring));

  // Device under test
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  ring_address;
  logic        ring_address_shadowed;
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        commit_pending = 1'b0;

  erne_ring_node u_dut (
    .node(NODE),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .core_ready_ring(core_ready_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_address(ring_address),
    .ring_address_shadowed(ring_address_shadowed),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .commit_pending(commit_pending)
  );

  // Core register model, addresses 0x30 to 0x3F shadowed
  logic [31:0] registers [0:255];
  int errors = 0;
  int write_events = 0;
  int sweep_landed = 0;
  int sweep_lost = 0;
  int core_sweep_landed = 0;
  int read_events = 0;
  logic [7:0] last_write_address;
  logic [31:0] last_write_data;
  logic previous_strobe = 1'b0;

  function automatic logic [31:0] default_value(input int address);
    return 32'hC0DE_0000 | address;
  endfunction

  assign ring_address_shadowed = ring_address[7:4] == 4'h3;
  assign reg_rdata = registers[reg_address];

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int a = 0; a < 256; a++) begin
        registers[a] <= default_value(a);
      end
      previous_strobe <= 1'b0;
    end else begin
      if (reg_write && reg_read) begin
        $display("ERROR %0t: write and read strobes together", $time);
        errors++;
      end
      if ((reg_write || reg_read) && previous_strobe) begin
        $display("ERROR %0t: strobe longer than one cycle", $time);
        errors++;
      end
      previous_strobe <= reg_write || reg_read;
      if (reg_write) begin
        registers[reg_address] <= reg_wdata;
        write_events++;
        last_write_address = reg_address;
        last_write_data = reg_wdata;
      end
      if (reg_read) begin
        read_events++;
      end
    end
  end

  // Pass-through monitor: every byte leaves exactly two ring cycles later,
  // and only the status of our own header and the data of our own fetch
  // may change on the way.
  logic       history_valid [0:1];
  logic [7:0] history_data [0:1];
  logic       history_ours [0:1];
  logic       history_body [0:1];
  logic       monitor_ours = 1'b0;
  logic       monitor_fetch = 1'b0;
  int         monitor_index = 0;
  logic       monitor_previous_valid = 1'b0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
      monitor_previous_valid = 1'b0;
    end else begin
      if (ring_in_valid) begin
        monitor_index = monitor_previous_valid ? monitor_index + 1 : 0;
        if (monitor_index == 0) begin
          monitor_ours = ring_in_data[7:5] == NODE && ring_in_data[2:1] == 2'd0;
          monitor_fetch = ring_in_data[4:3] == RING_OP_FETCH;
        end
      end
      monitor_previous_valid = ring_in_valid;
      history_valid[0] <= ring_in_valid;
      history_data[0] <= ring_in_data;
      history_ours[0] <= ring_in_valid && monitor_ours && (monitor_index == 0 || (monitor_fetch && monitor_index >= 2 && monitor_index <= 5));
      history_body[0] <= monitor_index != 0;
      history_valid[1] <= history_valid[0];
      history_data[1] <= history_data[0];
      history_ours[1] <= history_ours[0];
      history_body[1] <= history_body[0];
    end
  end

  always @(negedge clk_ring) begin
    if (rst_ring_n) begin
      if (ring_out_valid !== history_valid[1]) begin
        $display("ERROR %0t: ring_out_valid %b, expected %b", $time, ring_out_valid, history_valid[1]);
        errors++;
      end else if (history_valid[1] && !history_ours[1] && ring_out_data !== history_data[1]) begin
        $display("ERROR %0t: passed byte %h, expected %h", $time, ring_out_data, history_data[1]);
        errors++;
      end else if (history_valid[1] && history_ours[1] && !history_body[1]
                   && {ring_out_data[7:3], ring_out_data[0]} !== {history_data[1][7:3], history_data[1][0]}) begin
        $display("ERROR %0t: header %h changed outside the status, sent %h", $time, ring_out_data, history_data[1]);
        errors++;
      end
    end else if (ring_out_valid !== 1'b0) begin
      $display("ERROR %0t: ring_out_valid high in ring reset", $time);
      errors++;
    end
  end

  // Ring transfers
  logic [7:0] received [0:5];

  task automatic send_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [0:5];
    bytes[0] = header;
    bytes[1] = address;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int i = 0; i < 9; i++) begin
      @(negedge clk_ring);
      if (i >= 2 && i < 8) begin
        received[i - 2] = ring_out_data;
      end
      ring_in_valid = i < 6;
      ring_in_data = i < 6 ? bytes[i] : 8'd0;
    end
    ring_in_valid = 1'b0;
  endtask

  // Two packets with gap idle ring cycles between them; the status bytes of both come back
  logic [1:0] first_status;
  logic [1:0] second_status;

  task automatic send_two(input logic [7:0] header0, input logic [7:0] address0, input logic [31:0] data0,
                          input logic [7:0] header1, input logic [7:0] address1, input logic [31:0] data1,
                          input int gap);
    logic [47:0] first;
    logic [47:0] second;
    int second_header;
    int length;
    first = {header0, address0, data0};
    second = {header1, address1, data1};
    second_header = 6 + gap;
    length = second_header + 6 + 3;
    for (int i = 0; i < length; i++) begin
      @(negedge clk_ring);
      // A byte leaves two ring cycles after it was driven
      if (i == 2) begin
        first_status = ring_out_data[2:1];
      end
      if (i == second_header + 2) begin
        second_status = ring_out_data[2:1];
      end
      if (i < 6) begin
        ring_in_valid = 1'b1;
        ring_in_data = first[47 - 8 * i -: 8];
      end else if (i >= second_header && i < second_header + 6) begin
        ring_in_valid = 1'b1;
        ring_in_data = second[47 - 8 * (i - second_header) -: 8];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
      end
    end
    ring_in_valid = 1'b0;
  endtask

  function automatic logic [7:0] header_byte(input logic [2:0] node, input logic [1:0] operation);
    return {node, operation, 3'b000};
  endfunction

  task automatic expect_status(input string name, input logic [1:0] expected);
    if (received[0][2:1] !== expected) begin
      $display("ERROR %0t: %s returned status %0d, expected %0d", $time, name, received[0][2:1], expected);
      errors++;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_handshake_idle;
    int cycles = 0;
    while ((u_dut.busy || u_dut.request_core || u_dut.acknowledge) && cycles < handshake_limit) begin
      @(negedge clk_ring);
      cycles++;
    end
    if (cycles >= handshake_limit) begin
      $display("ERROR %0t: handshake did not finish", $time);
      errors++;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
    int events_before;
    events_before = write_events;
    send_packet(header_byte(NODE, RING_OP_WRITE), address, data);
    expect_status("write", expected);
    wait_handshake_idle();
    ring_cycles(4);
    if (expected == RING_STATUS_DONE) begin
      if (write_events != events_before + 1 || last_write_address !== address || last_write_data !== data) begin
        $display("ERROR %0t: write of %h to %h not seen in the core (events %0d)", $time, data, address, write_events - events_before);
        errors++;
      end
    end else if (write_events != events_before) begin
      $display("ERROR %0t: refused write reached the core", $time);
      errors++;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [31:0] expected_data);
    send_packet(header_byte(NODE, RING_OP_READ), address, 32'd0);
    expect_status("read request", RING_STATUS_DONE);
    wait_handshake_idle();
    send_packet(header_byte(NODE, RING_OP_FETCH), 8'd0, 32'hFFFF_FFFF);
    expect_status("fetch", RING_STATUS_DONE);
    if ({received[2], received[3], received[4], received[5]} !== expected_data) begin
      $display("ERROR %0t: fetch of %h returned %h, expected %h", $time, address,
               {received[2], received[3], received[4], received[5]}, expected_data);
      errors++;
    end
  endtask

  task automatic set_commit_pending(input logic value);
    @(posedge clk_core);
    #1 commit_pending = value;
    ring_cycles(3);
  endtask

  task automatic core_reset_pulse;
    rst_core_pin_n = 1'b0;
    #250;
    rst_core_pin_n = 1'b1;
  endtask

  // Ring reset pulse after a given delay from the start of a write packet
  task automatic write_with_ring_reset(input int delay_ns, input logic [7:0] address, input logic [31:0] data);
    int events_before;
    events_before = write_events;
    fork
      send_packet(header_byte(NODE, RING_OP_WRITE), address, data);
      begin
        #(delay_ns);
        rst_ring_pin_n = 1'b0;
        #250;
        rst_ring_pin_n = 1'b1;
      end
    join
    wait (rst_ring_n === 1'b1);
    ring_cycles(TIMEOUT_RING_CYCLES / 2);
    if (write_events > events_before + 1) begin
      $display("ERROR %0t: one write landed %0d times", $time, write_events - events_before);
      errors++;
    end else if (write_events == events_before + 1 && (last_write_address !== address || last_write_data !== data)) begin
      $display("ERROR %0t: cut write landed as %h at %h", $time, last_write_data, last_write_address);
      errors++;
    end
    if (write_events == events_before) begin
      sweep_lost++;
    end else begin
      sweep_landed++;
    end
  endtask

  // Core reset pulse after a given delay from the start of a write packet
  task automatic write_with_core_reset(input int delay_ns, input logic [7:0] address, input logic [31:0] data);
    int after_release;
    int events_before;
    events_before = write_events;
    fork
      send_packet(header_byte(NODE, RING_OP_WRITE), address, data);
      begin
        #(delay_ns);
        core_reset_pulse();
      end
    join
    wait (rst_core_n === 1'b1);
    after_release = write_events;
    if (write_events != events_before) begin
      core_sweep_landed++;
    end
    ring_cycles(TIMEOUT_RING_CYCLES / 2);
    if (write_events != after_release) begin
      $display("ERROR %0t: write landed after the core reset", $time);
      errors++;
    end
    if (registers[address] !== default_value(address)) begin
      $display("ERROR %0t: register %h holds %h after the core reset", $time, address, registers[address]);
      errors++;
    end
  endtask

  // Slow core clock: the handshake stays open long after a packet has passed,
  // so packets sent back to back meet a holding register that is still busy
  task automatic run_slow_core();
    send_two(header_byte(NODE, RING_OP_WRITE), 8'h20, 32'h0BAD_F00D,
             header_byte(NODE, RING_OP_WRITE), 8'h21, 32'hDEAD_DEAD, 1);
    if (first_status !== RING_STATUS_DONE || second_status !== RING_STATUS_BUSY) begin
      $display("ERROR %0t: back-to-back writes returned %0d and %0d, expected 1 and 3", $time, first_status,
               second_status);
      errors++;
    end
    send_two(header_byte(NODE, RING_OP_READ), 8'h21, 32'h0, header_byte(NODE, RING_OP_FETCH), 8'h00, 32'h0, 1);
    if (first_status !== RING_STATUS_BUSY || second_status !== RING_STATUS_DONE) begin
      $display("ERROR %0t: read request and fetch behind a write returned %0d and %0d, expected 3 and 1", $time,
               first_status, second_status);
      errors++;
    end
    wait_handshake_idle();
    ring_cycles(4);
    if (write_events != 1 || read_events != 0 || registers[8'h20] !== 32'h0BAD_F00D
        || registers[8'h21] !== default_value(8'h21)) begin
      $display("ERROR %0t: refused packets changed the core: %0d writes, %0d reads, 0x20 = %h, 0x21 = %h", $time,
               write_events, read_events, registers[8'h20], registers[8'h21]);
      errors++;
    end
    ring_write(8'h21, 32'hDEAD_DEAD, RING_STATUS_DONE);
    ring_read(8'h21, 32'hDEAD_DEAD);
    $display("slow core clock of %0.1f ns: second write and read request refused as busy", core_period_ns);
  endtask

  initial begin
    int events_before;
    int busy_refusals;
    int busy_gap_last;

    #120;
    rst_ring_pin_n = 1'b1;
    // The core's reset synchronizer needs core edges while its pin is low
    if (slow_core) begin
      #(3.0 * core_period_ns);
    end
    rst_core_pin_n = 1'b1;
    wait (rst_ring_n === 1'b1 && core_ready_ring === 1'b1);

    if (slow_core) begin
      wait (rst_core_n === 1'b1);
      run_slow_core();
      if (errors == 0) begin
        $display("PASS tb_ring_node: %0d core writes, %0d core reads", write_events, read_events);
      end else begin
        $display("FAIL tb_ring_node: %0d errors", errors);
      end
      $finish;
    end

    // Access in the first cycle after both resets end
    ring_write(8'h10, 32'h1234_5678, RING_STATUS_DONE);
    ring_read(8'h10, 32'h1234_5678);
    $display("first access after reset done");

    // Packets for other nodes and with a status already set
    events_before = write_events;
    send_packet(header_byte(3'd1, RING_OP_WRITE), 8'h11, 32'hAAAA_5555);
    expect_status("other node", 2'd0);
    send_packet(header_byte(NODE, RING_OP_WRITE) | 8'h02, 8'h11, 32'hAAAA_5555);
    expect_status("already answered", 2'd1);
    send_packet(header_byte(NODE, RING_OP_NONE), 8'h11, 32'hAAAA_5555);
    expect_status("none", RING_STATUS_DONE);
    ring_cycles(20);
    if (write_events != events_before) begin
      $display("ERROR %0t: a packet not meant as a write reached the core", $time);
      errors++;
    end

    // Writes and reads at random addresses and data
    for (int i = 0; i < 40; i++) begin
      logic [7:0] address;
      logic [31:0] data;
      address = $urandom;
      data = $urandom;
      ring_write(address, data, RING_STATUS_DONE);
      ring_read(address, data);
    end
    $display("random writes and reads done");

    // Busy: the core clock is stopped, so the first write stays in the holding register
    core_clock_run = 1'b0;
    send_packet(header_byte(NODE, RING_OP_WRITE), 8'h20, 32'h0BAD_F00D);
    expect_status("first write", RING_STATUS_DONE);
    send_packet(header_byte(NODE, RING_OP_WRITE), 8'h21, 32'hDEAD_DEAD);
    expect_status("write while busy", RING_STATUS_BUSY);
    send_packet(header_byte(NODE, RING_OP_READ), 8'h21, 32'h0);
    expect_status("read while busy", RING_STATUS_BUSY);
    core_clock_run = 1'b1;
    wait_handshake_idle();
    ring_cycles(4);
    if (registers[8'h20] !== 32'h0BAD_F00D || registers[8'h21] !== default_value(8'h21)) begin
      $display("ERROR %0t: busy refusal changed the wrong register", $time);
      errors++;
    end

    // Fetch while the read request is still open
    core_clock_run = 1'b0;
    send_packet(header_byte(NODE, RING_OP_READ), 8'h20, 32'h0);
    expect_status("read request", RING_STATUS_DONE);
    send_packet(header_byte(NODE, RING_OP_FETCH), 8'h00, 32'h0);
    expect_status("fetch during read", RING_STATUS_BUSY);
    core_clock_run = 1'b1;
    wait_handshake_idle();
    send_packet(header_byte(NODE, RING_OP_FETCH), 8'h00, 32'h0);
    expect_status("fetch after read", RING_STATUS_DONE);
    if ({received[2], received[3], received[4], received[5]} !== 32'h0BAD_F00D) begin
      $display("ERROR %0t: fetch after a held read returned %h", $time, {received[2], received[3], received[4], received[5]});
      errors++;
    end
    $display("busy refusals done");

    // A second write 1 to 15 idle ring cycles after the first: refused with
    // status 3 while the first one's handshake is open, and then untouched
    busy_refusals = 0;
    busy_gap_last = 0;
    for (int gap = 1; gap < 16; gap++) begin
      events_before = write_events;
      send_two(header_byte(NODE, RING_OP_WRITE), 8'h90 + gap, 32'h9000 + gap,
               header_byte(NODE, RING_OP_WRITE), 8'hA0 + gap, 32'hA000 + gap, gap);
      wait_handshake_idle();
      ring_cycles(4);
      if (first_status !== RING_STATUS_DONE || registers[8'h90 + gap] !== 32'h9000 + gap) begin
        $display("ERROR %0t: first write of a pair %0d cycles apart returned %0d or did not land", $time, gap,
                 first_status);
        errors++;
      end
      if (second_status == RING_STATUS_BUSY) begin
        busy_refusals++;
        if (gap != busy_gap_last + 1) begin
          $display("ERROR %0t: second write refused after %0d idle cycles but taken after fewer", $time, gap);
          errors++;
        end
        busy_gap_last = gap;
        if (registers[8'hA0 + gap] !== default_value(8'hA0 + gap) || write_events != events_before + 1) begin
          $display("ERROR %0t: second write refused after %0d idle cycles but applied", $time, gap);
          errors++;
        end
      end else if (second_status == RING_STATUS_DONE) begin
        if (registers[8'hA0 + gap] !== 32'hA000 + gap || write_events != events_before + 2) begin
          $display("ERROR %0t: second write after %0d idle cycles answered done but not applied", $time, gap);
          errors++;
        end
      end else begin
        $display("ERROR %0t: second write after %0d idle cycles returned status %0d", $time, gap, second_status);
        errors++;
      end
    end
    if (busy_gap_last == 0) begin
      $display("ERROR %0t: a write one idle cycle behind another was taken, not refused as busy", $time);
      errors++;
    end
    $display("writes behind a write: refused as busy up to %0d idle ring cycles, %0d of 15", busy_gap_last,
             busy_refusals);

    // Commit pending refuses shadowed addresses only
    set_commit_pending(1'b1);
    ring_write(8'h33, 32'h3333_3333, RING_STATUS_BUSY);
    ring_write(8'h02, 32'h0000_0001, RING_STATUS_DONE);
    set_commit_pending(1'b0);
    ring_write(8'h33, 32'h3333_3333, RING_STATUS_DONE);
    $display("commit pending refusals done");

    // Core in reset: every operation answers IN_RESET and nothing lands
    rst_core_pin_n = 1'b0;
    ring_cycles(2);
    ring_write(8'h60, 32'h6060_6060, RING_STATUS_IN_RESET);
    send_packet(header_byte(NODE, RING_OP_READ), 8'h60, 32'h0);
    expect_status("read in core reset", RING_STATUS_IN_RESET);
    send_packet(header_byte(NODE, RING_OP_FETCH), 8'h60, 32'h0);
    expect_status("fetch in core reset", RING_STATUS_IN_RESET);
    rst_core_pin_n = 1'b1;
    wait (core_ready_ring === 1'b1);
    ring_write(8'h61, 32'h6161_6161, RING_STATUS_DONE);
    ring_read(8'h61, 32'h6161_6161);
    $display("core reset refusals done");

    // Core reset in every phase of a write's transfer
    for (int delay = 0; delay < 700; delay += 7) begin
      write_with_core_reset(delay, 8'h70, 32'h7070_0000 + delay);
    end
    ring_write(8'h71, 32'h7171_7171, RING_STATUS_DONE);
    $display("core reset sweep done: %0d of 100 writes landed before the reset", core_sweep_landed);

    // Ring reset in every phase of a write's packet and transfer
    for (int delay = 0; delay < 700; delay += 7) begin
      write_with_ring_reset(delay, 8'h40, 32'h4040_4000 + delay / 7);
    end
    ring_write(8'h81, 32'h8181_8181, RING_STATUS_DONE);
    ring_read(8'h40, registers[8'h40]);
    $display("ring reset sweep done: %0d writes landed whole, %0d lost", sweep_landed, sweep_lost);

    if (errors == 0) begin
      $display("PASS tb_ring_node: %0d core writes, %0d core reads", write_events, read_events);
    end else begin
      $display("FAIL tb_ring_node: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("FAIL tb_ring_node: time-out");
    $finish;
  end

endmodule
