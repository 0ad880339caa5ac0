// Peak engine unit testbench with four behavioural banks
//
// Frames come from peak_golden.py (+frames=FILE). Each frame is loaded into
// the banks, searched, compared record by record with the expected list,
// and must leave words 0 to 479 of every bank at zero within the cycle budget.
// Fault plusargs make each check fail on purpose: +break_record=N flips a bit
// of frame N's first expected record, +break_clear=N leaves a word set after
// frame N, +budget=N lowers the cycle budget.
`timescale 1ns / 1ps

module peak_engine_tb;

  localparam int MEMORY_WORDS = 512;
  localparam int CLEARED_WORDS = 480;
  localparam int MAX_RECORDS = 65;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic init_clear = 1'b0;
  logic [3:0] frame_number = '0;
  logic [31:0] threshold = '0;
  logic [3:0] rd_en;
  logic [35:0] rd_word;
  logic [127:0] rd_data;
  logic clear_en;
  logic [8:0] clear_word;
  logic [63:0] pk_data;
  logic pk_valid;
  logic pk_last;
  logic pk_ready = 1'b0;
  logic done;
  logic [7:0] peaks_dropped;

  always #3.90625 clk = !clk;

  erne_peak_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  // Banks: data two cycles after the read, noise in every other cycle
  logic [31:0] memory [4][MEMORY_WORDS];
  logic [31:0] macro_out [4];
  logic [31:0] read_register [4];
  int read_conflicts = 0;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      macro_out[bank] <= rd_en[bank] ? memory[bank][rd_word[9 * bank +: 9]] : $urandom;
      read_register[bank] <= macro_out[bank];
      if (clear_en) begin
        memory[bank][clear_word] <= 32'd0;
      end
    end
    if (clear_en && rd_en != 4'd0) begin
      read_conflicts <= read_conflicts + 1;
    end
  end

  assign rd_data = {read_register[3], read_register[2], read_register[1], read_register[0]};

  // A second peak while one waits for its re-read would be lost
  int lost_peaks = 0;

  always_ff @(posedge clk) begin
    if (dut.peak && dut.pending && dut.peaks_selected != 7'd64) begin
      lost_peaks <= lost_peaks + 1;
    end
  end

  // Frame data
  string frame_name;
  logic [31:0] frame_threshold;
  int frame_stall;
  int expected_count;
  int expected_dropped;
  int expected_found;
  logic [63:0] expected_data [MAX_RECORDS];
  logic expected_last [MAX_RECORDS];

  int failures = 0;
  int frames_passed = 0;
  int budget = 20000;
  int worst_cycles = 0;
  string worst_name;
  int break_record = -1;
  int break_clear = -1;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s: %s", frame_name, message);
  endtask

  task automatic check_cleared();
    int dirty;
    dirty = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < CLEARED_WORDS; word++) begin
        if (memory[bank][word] != 32'd0) begin
          dirty++;
        end
      end
    end
    if (dirty != 0) begin
      fail($sformatf("%0d bank words not cleared", dirty));
    end
  endtask

  task automatic run_frame(input int number);
    int received;
    int cycles;
    bit finished;
    received = 0;
    cycles = 0;
    finished = 0;
    threshold = frame_threshold;

    @(negedge clk);
    start = 1'b1;
    frame_number = 4'(number % 16);
    @(negedge clk);
    start = 1'b0;
    frame_number = 4'hX;
    cycles = 1;

    while (!finished) begin
      pk_ready = ($urandom_range(99) >= frame_stall);
      if (pk_valid && pk_ready) begin
        if (received >= expected_count) begin
          fail($sformatf("extra record %016x", pk_data));
        end else if (pk_data !== expected_data[received] || pk_last !== expected_last[received]) begin
          fail($sformatf("record %0d is %0d %016x, expected %0d %016x", received, pk_last, pk_data, expected_last[received], expected_data[received]));
        end
        received++;
      end
      if (done) begin
        finished = 1;
      end else if (cycles > 4 * budget) begin
        fail("no done");
        finished = 1;
      end else begin
        @(negedge clk);
        cycles++;
      end
    end
    pk_ready = 1'b0;

    if (received != expected_count) begin
      fail($sformatf("%0d records, expected %0d", received, expected_count));
    end
    if (peaks_dropped != 8'(expected_dropped)) begin
      fail($sformatf("peaks_dropped %0d, expected %0d", peaks_dropped, expected_dropped));
    end
    if (frame_stall == 0 && cycles > budget) begin
      fail($sformatf("%0d cycles from start to done, budget %0d", cycles, budget));
    end
    if (number == break_clear) begin
      memory[1][17] = 32'h1;
    end
    check_cleared();
    if (frame_stall == 0 && cycles > worst_cycles) begin
      worst_cycles = cycles;
      worst_name = frame_name;
    end
    $display("frame %0d %s: %0d peaks found, %0d records, %0d cycles%s", number, frame_name, expected_found, received, cycles, (frame_stall != 0) ? " (pk_ready stalled)" : "");
  endtask

  initial begin
    string path;
    int stream;
    int frames;
    int status;
    int frame_number_file;
    logic [31:0] loaded_word;
    int loaded_last;
    logic [63:0] loaded_record;

    if (!$value$plusargs("frames=%s", path)) begin
      $display("FAIL no +frames=FILE");
      $finish;
    end
    void'($value$plusargs("budget=%d", budget));
    void'($value$plusargs("break_record=%d", break_record));
    void'($value$plusargs("break_clear=%d", break_clear));
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    status = $fscanf(stream, "%d\n", frames);
    if (status != 1 || frames <= 0) begin
      $display("FAIL frame count unreadable in %s", path);
      $finish;
    end

    // Reset with noise in the banks, then the clear that follows every reset
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < MEMORY_WORDS; word++) begin
        memory[bank][word] = $urandom;
      end
    end
    frame_name = "init_clear";
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    init_clear = 1'b1;
    @(negedge clk);
    init_clear = 1'b0;
    begin
      int cycles;
      cycles = 1;
      while (!done && cycles < 2000) begin
        if (pk_valid) begin
          fail("record during init_clear");
        end
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        fail("no done after init_clear");
      end
      $display("init_clear: %0d cycles", cycles);
    end
    check_cleared();

    for (int number = 0; number < frames; number++) begin
      status = $fscanf(stream, "%s %h %h %d %d %d %d\n", frame_name, frame_threshold, frame_number_file, frame_stall, expected_count, expected_dropped, expected_found);
      if (status != 7 || expected_count > MAX_RECORDS || frame_number_file != number % 16) begin
        $display("FAIL frame %0d header unreadable", number);
        failures++;
        break;
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int word = 0; word < MEMORY_WORDS; word++) begin
          status = $fscanf(stream, "%h", loaded_word);
          if (status != 1) begin
            $display("FAIL frame %0d bank data unreadable", number);
            $finish;
          end
          memory[bank][word] = loaded_word;
        end
      end
      for (int record = 0; record < expected_count; record++) begin
        status = $fscanf(stream, "%d %h\n", loaded_last, loaded_record);
        if (status != 2) begin
          $display("FAIL frame %0d expected records unreadable", number);
          $finish;
        end
        expected_last[record] = loaded_last[0];
        expected_data[record] = loaded_record;
      end
      if (number == break_record) begin
        expected_data[0][40] = !expected_data[0][40];
      end
      begin
        int failures_before;
        failures_before = failures;
        run_frame(number);
        if (failures == failures_before) begin
          frames_passed++;
        end
      end
    end
    $fclose(stream);

    if (read_conflicts != 0) begin
      failures++;
      $display("FAIL %0d reads during the clear", read_conflicts);
    end
    if (lost_peaks != 0) begin
      failures++;
      $display("FAIL %0d peaks decided while another waited", lost_peaks);
    end
    $display("worst full-rate frame: %s, %0d cycles (budget %0d)", worst_name, worst_cycles, budget);
    if (failures == 0 && frames_passed == frames) begin
      $display("PASS %0d frames", frames);
    end else begin
      $display("FAIL %0d failures, %0d of %0d frames passed", failures, frames_passed, frames);
    end
    $finish;
  end

endmodule
