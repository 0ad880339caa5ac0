// Self-checking testbench of erne_bank against an array of counts
`timescale 1ns/1ps
module tb_bank;

  localparam int WORDS = 512;
  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        upd_valid = 1'b0;
  logic [8:0]  upd_word = 9'd0;
  logic [9:0]  upd_weight = 10'd0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_word = 9'd0;
  logic [31:0] rd_data;
  logic        clear_en = 1'b0;
  logic [8:0]  clear_word = 9'd0;
  logic        idle;

  erne_bank u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .upd_valid(upd_valid),
    .upd_word(upd_word),
    .upd_weight(upd_weight),
    .rd_en(rd_en),
    .rd_word(rd_word),
    .rd_data(rd_data),
    .clear_en(clear_en),
    .clear_word(clear_word),
    .idle(idle)
  );

  // Reference counts, updated when a request is presented
  logic [31:0] counts [0:WORDS-1];
  // Edge at which the latest write of each word lands in the macro
  longint landing [0:WORDS-1];
  longint cycle = 0;
  longint last_update = -100;
  longint last_clear = -100;
  longint last_read = -100;
  int errors = 0;
  int updates = 0;
  int reads = 0;
  int clears = 0;
  int saturated_updates = 0;
  int collisions = 0;
  int forward_distance [1:4];

  // Expected read data, two cycles after the request
  logic        expect_valid [0:2];
  logic [31:0] expect_data [0:2];
  logic [8:0]  expect_word [0:2];

  // Update history for the idle check and forward statistics
  logic [8:0] recent_word [1:4];
  logic       recent_valid [1:4];
  logic       recent_clear [1:2];

  // The kit's model returns the old word when port A reads the word that
  // port B writes at the same edge; its datasheet leaves that read undefined,
  // so the testbench turns it into garbage.
  always @(posedge clk) begin
    if (u_dut.u_sram.read_enable && u_dut.u_sram.write_enable
        && u_dut.u_sram.read_address == u_dut.u_sram.write_address) begin
      collisions++;
      #1 u_dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = {$urandom} ^ 32'h5A5A_5A5A;
    end
  end

  function automatic logic [31:0] saturate(input logic [31:0] count, input logic [9:0] weight);
    logic [32:0] total;
    total = {1'b0, count} + weight;
    return total[32] ? TOP : total[31:0];
  endfunction

  // Checks at every rising edge, before the stimulus of the next cycle
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      if (idle !== !(recent_valid[2] || recent_valid[3] || recent_valid[4] || recent_clear[2])) begin
        $display("ERROR %0t: idle %b with updates in flight %b%b%b", $time, idle, recent_valid[2], recent_valid[3], recent_valid[4]);
        errors++;
      end
    end
  end

  // Request bookkeeping and sequencing rules, sampled in the request cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (upd_valid && (rd_en || clear_en)) begin
        $display("ERROR %0t: update presented together with a read or clear", $time);
        errors++;
      end
      if (clear_en && cycle - last_update < 3) begin
        $display("ERROR %0t: clear while an update is in flight", $time);
        errors++;
      end
      if (rd_en && cycle - last_update < 4) begin
        $display("ERROR %0t: read while an update is in flight", $time);
        errors++;
      end
      if (rd_en && landing[rd_word] > cycle) begin
        $display("ERROR %0t: read of word %0d before its write has landed", $time, rd_word);
        errors++;
      end

      if (expect_valid[2] && rd_data !== expect_data[2]) begin
        $display("ERROR %0t: read of word %0d gave %h, expected %h", $time, expect_word[2], rd_data, expect_data[2]);
        errors++;
      end

      expect_valid[2] = expect_valid[1];
      expect_data[2] = expect_data[1];
      expect_word[2] = expect_word[1];
      expect_valid[1] = rd_en;
      expect_data[1] = counts[rd_word];
      expect_word[1] = rd_word;

      for (int d = 4; d > 1; d--) begin
        recent_valid[d] = recent_valid[d - 1];
        recent_word[d] = recent_word[d - 1];
      end
      recent_valid[1] = upd_valid;
      recent_clear[2] = recent_clear[1];
      recent_clear[1] = clear_en;
      recent_word[1] = upd_word;

      if (upd_valid) begin
        for (int d = 2; d <= 4; d++) begin
          if (recent_valid[d] && recent_word[d] == upd_word) begin
            forward_distance[d - 1]++;
            break;
          end
        end
        if (saturate(counts[upd_word], upd_weight) == TOP) begin
          saturated_updates++;
        end
        counts[upd_word] = saturate(counts[upd_word], upd_weight);
        landing[upd_word] = cycle + 4;
        last_update = cycle;
        updates++;
      end
      if (clear_en) begin
        counts[clear_word] = 32'd0;
        landing[clear_word] = cycle + 2;
        last_clear = cycle;
        clears++;
      end
      if (rd_en) begin
        last_read = cycle;
        reads++;
      end
    end
  end

  // Stimulus, driven just after the rising edge
  task automatic step;
    @(posedge clk);
    #2;
    upd_valid = 1'b0;
    rd_en = 1'b0;
    clear_en = 1'b0;
  endtask

  task automatic update(input logic [8:0] word, input logic [9:0] weight);
    upd_valid = 1'b1;
    upd_word = word;
    upd_weight = weight;
    step();
  endtask

  task automatic wait_idle;
    repeat (8) step();
  endtask

  task automatic clear_all;
    for (int w = 0; w < WORDS; w++) begin
      clear_en = 1'b1;
      clear_word = w;
      step();
    end
    wait_idle();
  endtask

  task automatic read_all;
    for (int w = 0; w < WORDS; w++) begin
      rd_en = 1'b1;
      rd_word = w;
      step();
    end
    wait_idle();
  endtask

  // Random updates over a few words, so that every forward distance occurs
  task automatic update_burst(input int count, input int word_span, input int gap_percent);
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99) < gap_percent) begin
        step();
      end else begin
        update(9'($urandom_range(word_span - 1) * 37 % WORDS), 10'($urandom_range(512)));
      end
    end
  endtask

  // Reads and clears interleaved on random words, skipping a read that
  // would meet a landing write of the same word
  task automatic reads_and_clears(input int count);
    for (int i = 0; i < count; i++) begin
      logic [8:0] word;
      word = $urandom_range(WORDS - 1);
      case ($urandom_range(3))
        0: begin
          clear_en = 1'b1;
          clear_word = word;
        end
        1: begin
          clear_en = 1'b1;
          clear_word = word;
          if (landing[word] <= cycle) begin
            rd_en = 1'b1;
            rd_word = word;
          end
        end
        default: begin
          if (landing[word] <= cycle) begin
            rd_en = 1'b1;
            rd_word = word;
          end
        end
      endcase
      step();
    end
  endtask

  // Backdoor preset of words close to the top of the count range
  task automatic preset_near_top(input int first, input int last);
    for (int w = first; w <= last; w++) begin
      counts[w] = TOP - 32'($urandom_range(1500));
      u_dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w] = counts[w];
    end
  endtask

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      counts[w] = 32'hxxxx_xxxx;
      landing[w] = 0;
    end
    for (int d = 1; d <= 4; d++) begin
      recent_valid[d] = 1'b0;
      recent_word[d] = 9'd0;
      forward_distance[d] = 0;
    end
    recent_clear[1] = 1'b0;
    recent_clear[2] = 1'b0;
    for (int s = 0; s <= 2; s++) begin
      expect_valid[s] = 1'b0;
    end

    #23;
    rst_n = 1'b1;
    step();

    clear_all();
    read_all();
    $display("clear and read of every word done");

    // Broken stimulus on request, to show that the sequencing checks fire
    if ($test$plusargs("overlap")) begin
      update(9'd3, 10'd1);
      rd_en = 1'b1;
      rd_word = 9'd3;
      step();
      wait_idle();
    end

    // Back-to-back updates on one word, then on words at every distance
    for (int i = 0; i < 20; i++) begin
      update(9'd5, 10'd512);
    end
    wait_idle();
    for (int gap = 0; gap < 6; gap++) begin
      update(9'd6, 10'd100);
      repeat (gap) update(9'd7 + gap, 10'd1);
      update(9'd6, 10'd200);
    end
    wait_idle();

    // Random streams with varying density and spread
    for (int round = 0; round < 30; round++) begin
      update_burst(400, 1 + round % 6, (round * 7) % 40);
      wait_idle();
      reads_and_clears(200);
      // An update in the first cycle after a clear of the same word
      clear_en = 1'b1;
      clear_word = 9'd9;
      step();
      update(9'd9, 10'd77);
      wait_idle();
    end
    $display("random update and peak rounds done");

    // Saturation at 2^32 - 1
    preset_near_top(0, 15);
    for (int i = 0; i < 300; i++) begin
      update(9'($urandom_range(15)), 10'($urandom_range(512)));
    end
    wait_idle();
    read_all();

    // Clock gate: a read after a long quiet time
    repeat (50) step();
    rd_en = 1'b1;
    rd_word = 9'd0;
    step();
    wait_idle();
    read_all();

    $display("forwarded updates at distance 1, 2, 3: %0d %0d %0d, saturated updates %0d, same-word read and write %0d",
             forward_distance[1], forward_distance[2], forward_distance[3], saturated_updates, collisions);
    if (forward_distance[1] == 0 || forward_distance[2] == 0 || forward_distance[3] == 0 || saturated_updates == 0 || collisions == 0) begin
      $display("ERROR: a forward distance or saturation was never exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_bank: %0d updates, %0d reads, %0d clears", updates, reads, clears);
    end else begin
      $display("FAIL tb_bank: %0d errors", errors);
    end
    $finish;
  end

endmodule
