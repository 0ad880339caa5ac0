// Unit testbench of the top's own logic: the core-clock part and the pass-through pipe
`timescale 1ns / 1ps

module tb_top_unit;
  import erne_pkg::*;

  localparam int TIMEOUT_CYCLES = 4000000;
  int frame_work_limit = 20000;
  int record_wait_limit = 20000;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_pt = 1'b0;
  logic rst_n = 1'b1;
  logic rst_pt_n = 1'b1;

  // Resets start high so that their fall reaches the gated registers too
  initial begin
    #1;
    rst_n = 1'b0;
    rst_pt_n = 1'b0;
  end

  always #3.90625 clk = ~clk;
  always #3.33335 clk_pt = ~clk_pt;

  // Core-clock part
  logic [3:0][63:0] pk_data;
  logic [3:0]       pk_valid;
  logic [3:0]       pk_last;
  logic [3:0]       pk_ready;
  logic             reg_write;
  logic [7:0]       reg_address;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             commit_pending;
  logic [7:0]       ring_address;
  logic             ring_address_shadowed;
  logic [63:0]      pl_tdata;
  logic             pl_tvalid;
  logic             pl_tlast;
  logic             pl_tready;

  erne_top_core u_core (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .pk_data               (pk_data),
    .pk_valid              (pk_valid),
    .pk_last               (pk_last),
    .pk_ready              (pk_ready),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .commit_pending        (commit_pending),
    .ring_address          (ring_address),
    .ring_address_shadowed (ring_address_shadowed),
    .pl_tdata              (pl_tdata),
    .pl_tvalid             (pl_tvalid),
    .pl_tlast              (pl_tlast),
    .pl_tready             (pl_tready)
  );

  logic [191:0] pt_in;
  logic [191:0] pt_out;

  erne_top_pass_through u_pass_through (
    .clk    (clk_pt),
    .rst_n  (rst_pt_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Peak records, one queue a head: bit 64 is pk_last
  logic [64:0] head_queue [4][$];
  int last_trailer_cycle = 0;

  for (genvar head = 0; head < 4; head++) begin : g_driver
    always @(posedge clk) begin
      logic accepted;
      accepted = pk_valid[head] && pk_ready[head];
      if (!rst_n) begin
        pk_valid[head] <= 1'b0;
        pk_data[head] <= 64'd0;
        pk_last[head] <= 1'b0;
      end else begin
        if (accepted) begin
          if (pk_last[head]) begin
            last_trailer_cycle = cycle;
          end
          void'(head_queue[head].pop_front());
        end
        if (!pk_valid[head] || accepted) begin
          if (head_queue[head].size() != 0 && $urandom_range(99) < 70) begin
            pk_valid[head] <= 1'b1;
            pk_data[head] <= head_queue[head][0][63:0];
            pk_last[head] <= head_queue[head][0][64];
          end else begin
            pk_valid[head] <= 1'b0;
          end
        end
      end
    end
  end

  // Record waits on a low pk_ready, not counting plane-stream stalls
  int record_wait [4] = '{0, 0, 0, 0};
  int longest_wait = 0;
  int longest_wait_head = 0;
  int longest_wait_cycle = 0;
  bit [3:0] wait_reported = 4'd0;

  always @(posedge clk) begin
    for (int head = 0; head < 4; head++) begin
      if (!rst_n || !pk_valid[head] || pk_ready[head]) begin
        if (wait_reported[head]) begin
          $display("note cycle %0d: that record of head %0d waited %0d cycles", cycle, head, record_wait[head]);
        end
        record_wait[head] = 0;
        wait_reported[head] = 1'b0;
      end else if (!(pl_tvalid && !pl_tready)) begin
        record_wait[head]++;
        if (record_wait[head] > longest_wait) begin
          longest_wait = record_wait[head];
          longest_wait_head = head;
          longest_wait_cycle = cycle;
        end
        if (record_wait[head] > record_wait_limit && !wait_reported[head]) begin
          $display("ERROR cycle %0d: a record of head %0d has waited on pk_ready for more than %0d cycles", cycle, head, record_wait_limit);
          errors++;
          wait_reported[head] = 1'b1;
        end
      end
    end
  end

  // Expected plane frames
  logic [63:0] expected_beats [$];
  int          expected_lengths [$];
  int          frames_expected = 0;
  int          frames_received = 0;
  int          beat_in_frame = 0;
  int          stall_cycles = 0;
  bit          measuring = 1'b0;
  bit          ready_random = 1'b1;
  logic [63:0] held_data;
  logic        held_last;
  logic        held = 1'b0;

  // Plane stream receiver
  always @(posedge clk) begin
    if (rst_n) begin
      if (held && !(pl_tvalid && pl_tdata == held_data && pl_tlast == held_last)) begin
        $display("ERROR cycle %0d: plane beat changed or dropped while pl_tready was low", cycle);
        errors++;
      end
      if (pl_tvalid && pl_tready) begin
        if (expected_beats.size() == 0) begin
          $display("ERROR cycle %0d: unexpected beat %016x", cycle, pl_tdata);
          errors++;
        end else begin
          logic [63:0] want;
          want = expected_beats.pop_front();
          if (pl_tdata !== want) begin
            $display("ERROR cycle %0d: frame %0d beat %0d is %016x, expected %016x", cycle, frames_received, beat_in_frame, pl_tdata, want);
            errors++;
          end
          if (pl_tlast !== (beat_in_frame + 1 == expected_lengths[0])) begin
            $display("ERROR cycle %0d: frame %0d beat %0d pl_tlast is %0b", cycle, frames_received, beat_in_frame, pl_tlast);
            errors++;
          end
        end
        beat_in_frame++;
        if (pl_tlast) begin
          if (measuring && head_queue[0].size() == 0 && head_queue[1].size() == 0 && head_queue[2].size() == 0 && head_queue[3].size() == 0 && pk_valid == 4'd0) begin
            $display("FIGURE frame_work_cycles %0d", cycle - last_trailer_cycle);
            if (cycle - last_trailer_cycle > frame_work_limit) begin
              $display("ERROR frame work took %0d cycles, more than %0d", cycle - last_trailer_cycle, frame_work_limit);
              errors++;
            end
            measuring = 1'b0;
          end
          if (expected_lengths.size() != 0) begin
            void'(expected_lengths.pop_front());
          end
          frames_received++;
          beat_in_frame = 0;
        end
      end
      held <= pl_tvalid && !pl_tready;
      held_data <= pl_tdata;
      held_last <= pl_tlast;
      if (stall_cycles != 0) begin
        stall_cycles <= stall_cycles - 1;
        pl_tready <= 1'b0;
      end else begin
        pl_tready <= !ready_random || $urandom_range(99) < 80;
      end
    end else begin
      pl_tready <= 1'b0;
      held <= 1'b0;
    end
  end

  // Pass-through: pt_out after edge n is pt_in sampled at edge n - 2
  logic [191:0] pt_sampled [3];

  always @(posedge clk_pt or negedge rst_pt_n) begin
    if (!rst_pt_n) begin
      pt_sampled[0] <= 192'd0;
      pt_sampled[1] <= 192'd0;
      pt_sampled[2] <= 192'd0;
    end else begin
      pt_sampled[0] <= pt_in;
      pt_sampled[1] <= pt_sampled[0];
      pt_sampled[2] <= pt_sampled[1];
    end
  end

  always @(posedge clk_pt) begin
    pt_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  int pt_checks = 0;
  always @(negedge clk_pt) begin
    if (pt_out !== pt_sampled[2]) begin
      $display("ERROR pass-through at %0t: %048x, expected %048x", $time, pt_out, pt_sampled[2]);
      errors++;
    end
    pt_checks++;
  end

  // Pass-through reset in mid-traffic
  initial begin
    pt_in = 192'd0;
    #40;
    rst_pt_n = 1'b1;
    #20000;
    rst_pt_n = 1'b0;
    #31;
    rst_pt_n = 1'b1;
  end

  // Register access
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk);
    reg_write <= 1'b1;
    reg_address <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_write <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic register_read(input logic [7:0] address, input logic [31:0] want);
    @(posedge clk);
    reg_address <= address;
    @(negedge clk);
    if (reg_rdata !== want) begin
      $display("ERROR cycle %0d: register %02x reads %08x, expected %08x", cycle, address, reg_rdata, want);
      errors++;
    end
  endtask

  // Waits until every record is taken and the frame work is idle
  task automatic flush();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (head_queue[0].size() == 0 && head_queue[1].size() == 0 && head_queue[2].size() == 0 && head_queue[3].size() == 0 && pk_valid == 4'd0 && !u_core.frame_active && !pl_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Core reset once the current plane frame has sent three beats. The rest
  // of that frame is never sent, and the records still queued are dropped.
  task automatic core_reset_in_stream();
    while (beat_in_frame < 3) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    for (int head = 0; head < 4; head++) begin
      head_queue[head].delete();
    end
    repeat (8) @(posedge clk);
    if (pl_tvalid !== 1'b0 || pk_ready !== 4'd0) begin
      $display("ERROR cycle %0d: pl_tvalid or pk_ready high in reset", cycle);
      errors++;
    end
    for (int beat = beat_in_frame; beat < expected_lengths[0]; beat++) begin
      void'(expected_beats.pop_front());
    end
    void'(expected_lengths.pop_front());
    frames_received++;
    beat_in_frame = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Ring address decode seen by the node
  task automatic check_shadowed();
    for (int address = 0; address < 256; address++) begin
      bit want;
      want = address == 4 || address == 5 || (address >= 8'h40 && address < 8'h80 && address % 16 < 12);
      ring_address = 8'(address);
      #1;
      if (ring_address_shadowed !== want) begin
        $display("ERROR address %02x shadowed is %0b", address, ring_address_shadowed);
        errors++;
      end
    end
  endtask

  initial begin
    string stimulus_file;
    string expected_file;
    string command;
    int stimulus;
    int expected;
    int count;
    int origin;
    int head;
    int last;
    logic [63:0] word;
    logic [31:0] address;
    logic [31:0] data;

    reg_write = 1'b0;
    reg_address = 8'd0;
    reg_wdata = 32'd0;
    ring_address = 8'd0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("ERROR give +stimulus=FILE and +expected=FILE");
      $finish;
    end
    void'($value$plusargs("frame_work_limit=%d", frame_work_limit));
    void'($value$plusargs("record_wait_limit=%d", record_wait_limit));
    stimulus = $fopen(stimulus_file, "r");
    expected = $fopen(expected_file, "r");
    if (stimulus == 0 || expected == 0) begin
      $display("ERROR cannot open the case files");
      $finish;
    end

    while ($fscanf(expected, "frame %d\n", count) == 1) begin
      expected_lengths.push_back(count);
      frames_expected++;
      for (int beat = 0; beat < count; beat++) begin
        void'($fscanf(expected, "%h\n", word));
        expected_beats.push_back(word);
      end
    end

    check_shadowed();
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    while ($fscanf(stimulus, "%s", command) == 1) begin
      case (command)
        "write": begin
          void'($fscanf(stimulus, "%h %h\n", address, data));
          register_write(address[7:0], data);
        end
        "read": begin
          void'($fscanf(stimulus, "%h %h\n", address, data));
          register_read(address[7:0], data);
        end
        "record": begin
          void'($fscanf(stimulus, "%d %d %h\n", head, last, word));
          head_queue[head].push_back({last[0], word});
        end
        "flush": begin
          flush();
        end
        "stall": begin
          void'($fscanf(stimulus, "%d\n", count));
          @(posedge clk);
          stall_cycles <= count;
        end
        "cut": begin
          core_reset_in_stream();
        end
        "origin": begin
          origin = cycle;
        end
        "at": begin
          void'($fscanf(stimulus, "%d\n", count));
          if (cycle > origin + count) begin
            $display("ERROR cycle %0d: stimulus for cycle %0d after the origin comes %0d cycles late", cycle, count, cycle - origin - count);
            errors++;
          end
          while (cycle < origin + count) begin
            @(posedge clk);
          end
        end
        "measure": begin
          measuring = 1'b1;
          ready_random = 1'b0;
        end
        "end": begin
          break;
        end
        default: begin
          $display("ERROR unknown command %s", command);
          errors++;
        end
      endcase
      if (cycle > TIMEOUT_CYCLES) begin
        $display("ERROR time-out at cycle %0d", cycle);
        errors++;
        break;
      end
    end

    repeat (100) @(posedge clk);
    if (frames_received != frames_expected) begin
      $display("ERROR %0d plane frames received, %0d expected", frames_received, frames_expected);
      errors++;
    end
    if (measuring) begin
      $display("ERROR the frame work was not measured");
      errors++;
    end
    if (pt_checks < 1000) begin
      $display("ERROR only %0d pass-through checks", pt_checks);
      errors++;
    end
    $display("FIGURE longest_record_wait %0d (head %0d, cycle %0d)", longest_wait, longest_wait_head, longest_wait_cycle);
    $display("%0d plane frames, %0d pass-through checks, %0d cycles", frames_received, pt_checks, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Time-out of the whole run
  initial begin
    #(TIMEOUT_CYCLES * 8.0 + 1000000.0);
    $display("ERROR time-out");
    $display("FIGURE longest_record_wait %0d (head %0d, cycle %0d)", longest_wait, longest_wait_head, longest_wait_cycle);
    $display("FAIL");
    $finish;
  end

endmodule
