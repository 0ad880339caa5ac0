// Unit testbench of the partition front end against the vote arithmetic
module erne_head_front_tb;

  parameter int LANES = 2;
  parameter int DIVIDER_STAGES = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         resume = 1'b0;
  logic [127:0] hd_data = '0;
  logic         hd_valid = 1'b0;
  logic         hd_last = 1'b0;
  logic [3:0]   hd_frame = '0;
  logic         hd_ready;
  logic         slot_valid;
  logic [35:0]  slot_word;
  logic [39:0]  slot_weight;
  logic         frame_end;
  logic [3:0]   frame_number;
  logic         frame_boundary;
  logic         idle;

  always #5 clk = !clk;

  erne_head_front #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .idle(idle)
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Golden vote of one pixel, written from the interface arithmetic
  typedef struct {
    bit      vote;
    int      word [4];
    int      weight [4];
  } vote_t;

  function automatic void footprint(input int position, input int cells, output int index, output int fraction);
    int c;
    c = position - 128;
    if (c < 0)
      c = 0;
    if (c > (cells - 1) * 256)
      c = (cells - 1) * 256;
    index = c >> 8;
    if (index > cells - 2)
      index = cells - 2;
    fraction = c - 256 * index;
  endfunction

  function automatic vote_t golden(input logic [63:0] pixel);
    vote_t result;
    int x, y, z, d, ax, ay, az, face, a, p, pu, pv, h, u0, v0, fu, fv, p11, bin;
    int weight [4];
    int du [4];
    int dv [4];
    bit [3:0] seen;
    x = int'(signed'(pixel[31:16]));
    y = int'(signed'(pixel[47:32]));
    z = int'(signed'(pixel[63:48]));
    d = int'(pixel[15:0]);
    if (z > 0)
      z = -z;
    ax = x < 0 ? -x : x;
    ay = y < 0 ? -y : y;
    az = -z;
    if (az >= ax && az >= ay)
      face = 0;
    else if (ax >= ay)
      face = 1;
    else
      face = 2;
    a = face == 0 ? az : (face == 1 ? ax : ay);
    result.vote = !(d >= 4000 || a < 16384);
    for (int bank = 0; bank < 4; bank++) begin
      result.word[bank] = 0;
      result.weight[bank] = 0;
    end
    if (!result.vote)
      return result;
    p = face == 1 ? y : x;
    pu = (1024 * (p + a)) / a;
    h = 0;
    if (face == 0)
      pv = (1024 * (y + a)) / a;
    else
      pv = (1024 * az) / a;
    if (face == 1)
      h = x < 0 ? 1 : 0;
    if (face == 2)
      h = y < 0 ? 1 : 0;
    footprint(pu, 8, u0, fu);
    footprint(pv, face == 0 ? 8 : 4, v0, fv);
    v0 = v0 + 4 * h;
    p11 = (fu * fv + 128) >> 8;
    weight[0] = 256 - fu - fv + p11;
    weight[1] = fu - p11;
    weight[2] = fv - p11;
    weight[3] = p11;
    du = '{0, 1, 0, 1};
    dv = '{0, 0, 1, 1};
    bin = d / 400;
    seen = '0;
    for (int corner = 0; corner < 4; corner++) begin
      int u, v, bank;
      u = u0 + du[corner];
      v = v0 + dv[corner];
      bank = 2 * (v % 2) + (u % 2);
      if (weight[corner] < 0 || weight[corner] > 256)
        fail($sformatf("golden weight %0d out of range", weight[corner]));
      seen[bank] = 1'b1;
      result.word[bank] = ((bin * 3 + face) * 4 + v / 2) * 4 + u / 2;
      result.weight[bank] = weight[corner];
    end
    if (seen != 4'hF)
      fail("golden footprint does not cover four banks");
    return result;
  endfunction

  // Expected slots of one accepted pair
  typedef struct {
    logic [35:0] word;
    logic [39:0] weight;
  } slot_t;

  slot_t expected_slots [$];
  int    split_count = 0;
  int    merge_count = 0;

  function automatic int expect_pair(input logic [127:0] data);
    vote_t vote_0;
    vote_t vote_1;
    bit    same;
    slot_t slot;
    vote_0 = golden(data[63:0]);
    vote_1 = golden(data[127:64]);
    same = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      if (vote_0.word[bank] != vote_1.word[bank])
        same = 1'b0;
    if (vote_0.vote && vote_1.vote && same) begin
      for (int bank = 0; bank < 4; bank++) begin
        slot.word[9*bank +: 9] = 9'(vote_0.word[bank]);
        slot.weight[10*bank +: 10] = 10'(vote_0.weight[bank] + vote_1.weight[bank]);
      end
      expected_slots.push_back(slot);
      merge_count++;
      return 1;
    end
    if (vote_0.vote) begin
      for (int bank = 0; bank < 4; bank++) begin
        slot.word[9*bank +: 9] = 9'(vote_0.word[bank]);
        slot.weight[10*bank +: 10] = 10'(vote_0.weight[bank]);
      end
      expected_slots.push_back(slot);
    end
    if (vote_1.vote) begin
      for (int bank = 0; bank < 4; bank++) begin
        slot.word[9*bank +: 9] = 9'(vote_1.word[bank]);
        slot.weight[10*bank +: 10] = 10'(vote_1.weight[bank]);
      end
      expected_slots.push_back(slot);
    end
    if (vote_0.vote && vote_1.vote)
      split_count++;
    return int'(vote_0.vote) + int'(vote_1.vote);
  endfunction

  // Pair source
  typedef struct {
    logic [127:0] data;
    bit           last;
    logic [3:0]   frame;
    bit           gaps;
    int           timed;
  } pair_t;

  pair_t pairs [$];
  int    break_pair = -1;
  int    accepted_pairs = 0;

  // Bench model of the port state
  bit model_accepting = 1'b0;
  bit model_dropping = 1'b1;
  bit boundary_due = 1'b0;
  int frame_ends_due = 0;
  int due_frame = 0;
  int last_pair_slots = 0;
  int ready_low_run = 0;
  int resume_countdown = 30;
  int quiet_cycles = 0;
  int frame_end_count = 0;
  int dropped_pairs = 0;

  // Timing of frames marked timed
  int first_accept_cycle [int];
  int timed_pairs [int];
  int timed_splits [int];
  int frame_end_cycle [int];
  int current_timed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Source, port checks and slot checks, all sampled like flops
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      resume <= 1'b0;
      expected_slots.delete();
      model_accepting = 1'b0;
      model_dropping = 1'b1;
      boundary_due = 1'b0;
      frame_ends_due = 0;
      ready_low_run = 0;
      resume_countdown = 30;
    end else begin
      // frame_boundary one cycle after any hd_last pair is taken
      if (frame_boundary != boundary_due)
        fail($sformatf("frame_boundary %0b, expected %0b", frame_boundary, boundary_due));
      boundary_due = hd_valid && hd_ready && hd_last;

      // hd_ready only while the port is open, and never low for two cycles
      if (hd_ready && !model_accepting)
        fail("hd_ready high while the port is closed");
      if (model_accepting && !hd_ready)
        ready_low_run++;
      else
        ready_low_run = 0;
      if (LANES == 2 && ready_low_run > 1)
        fail("hd_ready low for two cycles while open");

      // Slots in order
      if (slot_valid) begin
        if (expected_slots.size() == 0) begin
          fail($sformatf("unexpected slot word %h weight %h", slot_word, slot_weight));
        end else begin
          slot_t slot;
          slot = expected_slots.pop_front();
          if (slot_word !== slot.word || slot_weight !== slot.weight)
            fail($sformatf("slot word %h weight %h, expected %h %h", slot_word, slot_weight, slot.word, slot.weight));
        end
      end

      // Frame end with the last slot of the hd_last pair
      if (frame_end) begin
        frame_end_count++;
        if (frame_ends_due == 0)
          fail("unexpected frame_end");
        else begin
          frame_ends_due--;
          if (expected_slots.size() != 0)
            fail($sformatf("frame_end with %0d slots outstanding", expected_slots.size()));
          if (last_pair_slots != 0 && !slot_valid)
            fail("frame_end apart from the last slot");
          if (frame_number !== 4'(due_frame))
            fail($sformatf("frame_number %0d, expected %0d", frame_number, due_frame));
          if (current_timed != 0)
            frame_end_cycle[current_timed] = cycle;
          resume_countdown = 5 + int'($urandom_range(0, 20));
        end
      end

      // idle
      if (idle && (expected_slots.size() != 0 || frame_ends_due != 0))
        fail("idle with slots outstanding");
      if (!idle && quiet_cycles > 40 && frame_ends_due == 0)
        fail("not idle after the pipeline drained");

      // Taking a pair
      quiet_cycles++;
      if (hd_valid && hd_ready) begin
        pair_t pair;
        pair = pairs.pop_front();
        if (model_dropping) begin
          dropped_pairs++;
          if (pair.last)
            model_dropping = 1'b0;
        end else begin
          int splits_earlier;
          quiet_cycles = 0;
          splits_earlier = split_count;
          last_pair_slots = expect_pair(pair.data);
          if (pair.timed != 0) begin
            if (!first_accept_cycle.exists(pair.timed)) begin
              first_accept_cycle[pair.timed] = cycle;
              timed_pairs[pair.timed] = 0;
              timed_splits[pair.timed] = 0;
            end
            timed_pairs[pair.timed]++;
            timed_splits[pair.timed] += split_count - splits_earlier;
          end
          if (pair.last) begin
            model_accepting = 1'b0;
            frame_ends_due++;
            due_frame = int'(pair.frame);
            current_timed = pair.timed;
          end
        end
        accepted_pairs++;
      end

      // Controller: resume after reset and after every frame end
      resume <= 1'b0;
      if (resume_countdown > 0) begin
        resume_countdown--;
        if (resume_countdown == 0) begin
          resume <= 1'b1;
          model_accepting = 1'b1;
        end
      end

      // Next pair, held until taken
      if (pairs.size() != 0 && (!pairs[0].gaps || $urandom_range(0, 3) != 0)) begin
        hd_valid <= 1'b1;
        hd_data <= pairs[0].data;
        hd_last <= pairs[0].last;
        hd_frame <= pairs[0].frame;
        if (accepted_pairs == break_pair)
          hd_data <= pairs[0].data ^ 128'h0000_0000_0000_0000_0000_0000_4000_0000;
      end else begin
        hd_valid <= 1'b0;
      end
    end
  end

  // Stimulus
  function automatic logic [63:0] pixel(input int x, input int y, input int z, input int d);
    return {16'(z), 16'(y), 16'(x), 16'(d)};
  endfunction

  function automatic int ceiling_scale(input int target, input int major);
    return (target * major + 1023) / 1024;
  endfunction

  function automatic logic [63:0] random_pixel(input bit far_allowed);
    int d;
    d = int'($urandom_range(0, 3999));
    if (far_allowed && $urandom_range(0, 4) == 0)
      d = int'($urandom_range(4000, 65535));
    return {16'($urandom), 16'($urandom), 16'($urandom), 16'(d)};
  endfunction

  function automatic logic [63:0] near_pixel();
    logic [63:0] candidate;
    do
      candidate = random_pixel(1'b0);
    while (!golden(candidate).vote);
    return candidate;
  endfunction

  function automatic logic [63:0] far_pixel();
    if ($urandom_range(0, 1) == 0)
      return pixel(100, -200, -30000, int'($urandom_range(4000, 65535)));
    return pixel(int'($urandom_range(0, 16383)), -int'($urandom_range(0, 16383)), int'($urandom_range(0, 16383)), 1000);
  endfunction

  logic [63:0] directed [$];

  task automatic add_pair(input logic [63:0] pixel_0, input logic [63:0] pixel_1, input bit last, input int frame, input bit gaps, input int timed);
    pair_t pair;
    pair.data = {pixel_1, pixel_0};
    pair.last = last;
    pair.frame = 4'(frame);
    pair.gaps = gaps;
    pair.timed = timed;
    pairs.push_back(pair);
  endtask

  task automatic add_edge_pixels();
    int targets_u [] = '{0, 1, 127, 128, 129, 255, 256, 383, 384, 1023, 1024, 1791, 1792, 1919, 1920, 1921, 2047, 2048};
    int targets_v [] = '{0, 1, 127, 128, 129, 383, 384, 639, 640, 767, 768, 895, 896, 897, 1000, 1022, 1023};
    int majors [] = '{16384, 20000, 32767, 32768};
    foreach (majors[m]) begin
      int a;
      a = majors[m];
      foreach (targets_u[i]) begin
        int p;
        p = ceiling_scale(targets_u[i], a) - a;
        if (p > 32767)
          continue;
        // front face, also across v
        foreach (targets_u[j]) begin
          int q;
          q = ceiling_scale(targets_u[j], a) - a;
          if (q > 32767 || a > 32768)
            continue;
          if ((i + j) % 3 == 0)
            directed.push_back(pixel(p, q, (j % 2 == 0) ? -a : (a > 32767 ? -a : a), 1234));
        end
        // half faces
        foreach (targets_v[j]) begin
          int depth;
          depth = ceiling_scale(targets_v[j], a);
          if (a > 32767) begin
            directed.push_back(pixel(-a, p, -depth, 3999));
            directed.push_back(pixel(p, -a, depth, 401));
          end else begin
            directed.push_back(pixel((j % 2 == 0) ? a : -a, p, (i % 2 == 0) ? depth : -depth, 2000));
            directed.push_back(pixel(p, (j % 2 == 0) ? -a : a, -depth, 799));
          end
        end
      end
    end
  endtask

  task automatic add_tie_pixels();
    int values [] = '{-32768, 32767, 16384, -16384, 16383, 0};
    foreach (values[i])
      foreach (values[j])
        foreach (values[k])
          directed.push_back(pixel(values[i], values[j], values[k], 3999 - 7 * (i + j + k)));
    directed.push_back(pixel(-32768, -32768, -32768, 3999));
    directed.push_back(pixel(-32768, -32768, -32768, 4000));
    directed.push_back(pixel(32767, 32767, 32767, 0));
    directed.push_back(pixel(16383, 100, 16383, 10));
    directed.push_back(pixel(16384, 16384, -16384, 3600));
    directed.push_back(pixel(100, -16383, 0, 3599));
  endtask

  task automatic add_corner_weight_pixels();
    // fu = 8, fv = 16 gives fu * fv = 128, exactly half a count before rounding
    int majors [] = '{16384, 25000, 32767};
    foreach (majors[m]) begin
      int a;
      a = majors[m];
      directed.push_back(pixel(ceiling_scale(136, a) - a, ceiling_scale(144, a) - a, -a, 50));
      directed.push_back(pixel(ceiling_scale(144, a) - a, ceiling_scale(136, a) - a, a, 50));
      directed.push_back(pixel(a, ceiling_scale(136, a) - a, ceiling_scale(144, a), 50));
      directed.push_back(pixel(ceiling_scale(136, a) - a, -a, -ceiling_scale(144, a), 50));
    end
  endtask

  // Frames of pairs from the directed pixels: each pixel alone, with itself
  // and beside its neighbour
  task automatic add_directed_frame(input int frame);
    for (int i = 0; i < directed.size(); i++) begin
      add_pair(directed[i], far_pixel(), 1'b0, frame, 1'b0, 0);
      add_pair(far_pixel(), directed[i], 1'b0, frame, 1'b0, 0);
      add_pair(directed[i], directed[i], 1'b0, frame, 1'b0, 0);
      add_pair(directed[i], directed[(i + 1) % directed.size()], i == directed.size() - 1, frame, 1'b0, 0);
    end
  endtask

  // Every offset below the limit and the first ones above it
  task automatic add_offset_sweep(input int frame);
    for (int d = 0; d < 4200; d += 2)
      add_pair(pixel(3000, -5000, -30000, d), pixel(-9000, 7000, 28000, d + 1), d + 2 >= 4200, frame, 1'b0, 0);
    add_pair(pixel(0, 0, -32768, 65535), pixel(0, 0, -32768, 32768), 1'b1, frame + 1, 1'b0, 0);
  endtask

  // Lines of 960 pairs with 140 splits, the rest merged, single or far
  task automatic add_line(input int frame, input bit last, input int timed);
    int kinds [960];
    for (int i = 0; i < 960; i++)
      kinds[i] = i < 140 ? 0 : 1 + (i % 4);
    kinds.shuffle();
    for (int i = 0; i < 960; i++) begin
      logic [63:0] first;
      logic [63:0] second;
      first = near_pixel();
      case (kinds[i])
        0: begin
          do
            second = near_pixel();
          while (golden(second).word == golden(first).word);
        end
        1: second = first;
        2: second = far_pixel();
        3: begin
          second = first;
          first = far_pixel();
        end
        default: begin
          first = far_pixel();
          second = far_pixel();
        end
      endcase
      add_pair(first, second, last && i == 959, frame, 1'b0, timed);
    end
  endtask

  task automatic wait_drained();
    while (pairs.size() != 0 || frame_ends_due != 0 || expected_slots.size() != 0)
      @(posedge clk);
    repeat (5) @(posedge clk);
  endtask

  // Divider against exact division over every voting divisor
  localparam int DIVIDER_LATENCY = DIVIDER_STAGES;
  logic [16:0] divider_numerator = '0;
  logic [15:0] divider_divisor = 16'd1;
  logic [11:0] divider_quotient;
  int          divider_expected [DIVIDER_LATENCY+2];
  int          divider_checks = 0;

  erne_divider u_divider (
    .clk(clk),
    .numerator(divider_numerator),
    .divisor(divider_divisor),
    .quotient(divider_quotient)
  );

  bit divider_run = 1'b0;
  int divider_a = 16384;
  int divider_index = 0;
  int divider_target = 0;

  always @(posedge clk) begin
    if (divider_run) begin
      int numerator;
      case (divider_index)
        0: numerator = 0;
        1: numerator = divider_a - 1;
        2: numerator = divider_a;
        3: numerator = divider_a + 1;
        4: numerator = 2 * divider_a - 1;
        5: numerator = 2 * divider_a;
        6: numerator = ceiling_scale(divider_target, divider_a) - 1;
        default: numerator = ceiling_scale(divider_target, divider_a);
      endcase
      if (numerator < 0)
        numerator = 0;
      divider_numerator <= 17'(numerator);
      divider_divisor <= 16'(divider_a);
      for (int stage = DIVIDER_LATENCY + 1; stage > 0; stage--)
        divider_expected[stage] = divider_expected[stage-1];
      divider_expected[0] = (numerator * 1024) / divider_a;
      if (divider_checks > DIVIDER_LATENCY && int'(divider_quotient) != divider_expected[DIVIDER_LATENCY+1])
        fail($sformatf("divider %0d, expected %0d", divider_quotient, divider_expected[DIVIDER_LATENCY+1]));
      divider_checks++;
      divider_index++;
      if (divider_index == 8) begin
        divider_index = 0;
        divider_target = int'($urandom_range(0, 2047));
        divider_a++;
        if (divider_a > 32768)
          divider_run = 1'b0;
      end
    end
  end

  task automatic divider_sweep();
    divider_run = 1'b1;
    while (divider_run)
      @(posedge clk);
  endtask

  initial begin
    int line_cycles;
    int single_latency;
    if (!$value$plusargs("break_pair=%d", break_pair))
      break_pair = -1;

    // Reset, then the port stays closed until resume with valid held high
    repeat (3) @(posedge clk);
    for (int i = 0; i < 25; i++)
      add_pair(near_pixel(), near_pixel(), i == 24, 9, 1'b0, 0);
    rst_n <= 1'b1;
    repeat (20) begin
      @(posedge clk);
      if (hd_ready)
        fail("hd_ready before the first resume");
    end

    // The 25 pairs above are dropped, this frame is kept
    begin
      logic [63:0] single;
      single = near_pixel();
      add_pair(single, single, 1'b1, 1, 1'b0, 7);
    end
    wait_drained();
    if (dropped_pairs != 25)
      fail($sformatf("%0d pairs dropped after reset, expected 25", dropped_pairs));
    single_latency = frame_end_cycle[7] - first_accept_cycle[7];
    $display("cycles from acceptance to slot: %0d", single_latency);

    // Directed pixels
    add_edge_pixels();
    add_tie_pixels();
    add_corner_weight_pixels();
    add_directed_frame(2);
    wait_drained();
    $display("directed pixels: %0d", directed.size());

    add_offset_sweep(3);
    wait_drained();

    // Random pairs with gaps in hd_valid
    for (int i = 0; i < 3000; i++) begin
      logic [63:0] first;
      first = random_pixel(1'b1);
      add_pair(first, ($urandom_range(0, 3) == 0) ? first : random_pixel(1'b1), i == 2999, 5, 1'b1, 0);
    end
    wait_drained();

    // Throughput: one line, then three lines in one frame
    add_line(6, 1'b1, 1);
    wait_drained();
    add_line(7, 1'b0, 2);
    add_line(7, 1'b0, 2);
    add_line(7, 1'b1, 2);
    wait_drained();
    for (int timed = 1; timed <= 2; timed++) begin
      line_cycles = frame_end_cycle[timed] - first_accept_cycle[timed] - single_latency + 1;
      $display("timed frame %0d: %0d pairs, %0d splits, %0d cycles", timed, timed_pairs[timed], timed_splits[timed], line_cycles);
      if (line_cycles - 1 != (3 - LANES) * (timed_pairs[timed] - 1) + timed_splits[timed])
        fail("pairs lost cycles beyond one a split");
      if (timed_splits[timed] != 140 * timed_pairs[timed] / 960)
        fail("line does not hold 140 splits");
      if (LANES == 2 && line_cycles != 1100 * timed_pairs[timed] / 960)
        fail("line does not take 1,100 cycles");
    end

    // Reset in mid-frame: the rest of that frame is dropped
    for (int i = 0; i < 200; i++)
      add_pair(near_pixel(), near_pixel(), i == 199, 11, 1'b1, 0);
    for (int i = 0; i < 50; i++)
      add_pair(near_pixel(), random_pixel(1'b1), i == 49, 12, 1'b0, 0);
    repeat (120) @(posedge clk);
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    dropped_pairs = 0;
    wait_drained();
    if (dropped_pairs == 0)
      fail("no pair dropped after the mid-frame reset");

    divider_sweep();

    $display("pairs %0d, dropped %0d, splits %0d, merges %0d, frame ends %0d, divider checks %0d",
             accepted_pairs, dropped_pairs, split_count, merge_count, frame_end_count, divider_checks);
    if (errors == 0)
      $display("PASS erne_head_front LANES=%0d", LANES);
    else
      $display("FAIL erne_head_front LANES=%0d: %0d errors", LANES, errors);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL erne_head_front: time-out");
    $finish;
  end

endmodule
