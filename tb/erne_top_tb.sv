// Self-checking testbench of erne_top
`timescale 1ns/1ps

module erne_top_tb;

  import erne_pkg::*;

  localparam int SCAN_WIDTH = TOP_SCAN_CHAINS + 4 * HEAD_SCAN_CHAINS;
  localparam int PAIR_DEPTH = 16384;
  localparam int BEAT_DEPTH = 4096;
  localparam int ACTION_DEPTH = 512;
  localparam int CLEAR_CYCLES = 480;
  localparam longint FRAME_END_LIMIT = 20000;
  localparam longint READY_LIMIT = 40000;
  localparam real CORE_RESET_NS = 250.0;
  localparam real RING_RESET_NS = 250.0;
  localparam real PT_RESET_NS = 30.0;

  // Metal revision that REVISION must read
`ifdef ERNE_REVISION
  localparam int METAL_REVISION = `ERNE_REVISION;
`else
  localparam int METAL_REVISION = 0;
`endif
  localparam logic [7:0] TOP_REVISION_ADDRESS = 8'h06;
  localparam logic [7:0] PARTITION_REVISION_ADDRESS = 8'h04;

  // Run options
  string test_name;
  string also_name = "";
  string case_dir;
  int seed = 1;
  real core_period = 7.8125;
  real pt_period = 6.6667;
  real ring_period = 50.0;
  longint watchdog_cycles = 200000;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_pt = 1'b0;
  logic clk_ring = 1'b0;
  // The resets fall only after every clock has run for two edges. In
  // simulation a reset net that starts low from a random start state has no
  // falling edge, and the registers behind it stay random while their clock
  // is gated; the synchronizer outputs must rise first. Nothing is judged
  // before the resets fall.
  localparam real RESET_FALL_NS = 200.0;
  logic rst_core_n = 1'b1;
  logic rst_pt_n = 1'b1;
  logic rst_ring_n = 1'b1;
  bit judging = 1'b0;

  initial begin
    #(RESET_FALL_NS);
    fork
      drive_reset(0, 1'b0);
      drive_reset(1, 1'b0);
      drive_reset(2, 1'b0);
    join
    judging = 1'b1;
  end

  // Head streams
  logic [3:0][127:0] h_data = '0;
  logic [3:0][3:0] h_frame = '0;
  logic [3:0] h_valid = '0;
  logic [3:0] h_last = '0;
  logic [3:0] h_ready;

  // Plane stream
  logic [63:0] pl_tdata;
  logic pl_tvalid;
  logic pl_tlast;
  logic pl_tready = 1'b0;

  // Pass-through and ring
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

  // Result handling

  longint cycle = 0;
  int checks = 0;
  bit failed = 1'b0;

  // $finish ends the run only after the current time step, so the first
  // failure is kept and a later pass is never printed
  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void pass_check(input string message);
    if (failed)
      return;
    checks++;
    $display("check %s: %s", test_name, message);
  endfunction

  // Stimulus and expected data

  // Pair entry: 135 line end, 134 two-slot
  // pair, 133 dropped by the partition, 132 last, 131:128 frame, 127:0 pair.
  logic [135:0] pairs0 [PAIR_DEPTH];
  logic [135:0] pairs1 [PAIR_DEPTH];
  logic [135:0] pairs2 [PAIR_DEPTH];
  logic [135:0] pairs3 [PAIR_DEPTH];
  // Beat: 64 tlast, 63:0 tdata
  logic [67:0] beats [BEAT_DEPTH];
  // Action: 63:60 kind (0 write, 1 read and compare), 59:56 group, 55:48
  // node, 47:40 address, 31:0 data
  logic [63:0] actions [ACTION_DEPTH];

  // Times an entry is sent, from the sparse files repeatN.hex; 0 reads as once
  int repeats0 [PAIR_DEPTH];
  int repeats1 [PAIR_DEPTH];
  int repeats2 [PAIR_DEPTH];
  int repeats3 [PAIR_DEPTH];

  int entry_count [4];
  int beat_count;
  int action_count;

  function automatic int pair_repeat(input int head, input int index);
    int times;
    case (head)
      0: times = repeats0[index];
      1: times = repeats1[index];
      2: times = repeats2[index];
      default: times = repeats3[index];
    endcase
    return times > 1 ? times : 1;
  endfunction

  function automatic logic [135:0] pair_entry(input int head, input int index);
    case (head)
      0: return pairs0[index];
      1: return pairs1[index];
      2: return pairs2[index];
      default: return pairs3[index];
    endcase
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    for (int head = 0; head < 4; head++) begin
      entry_count[head] = 0;
      path = $sformatf("%s/head%0d.hex", case_dir, head);
      if (!file_exists(path))
        continue;
      case (head)
        0: begin $readmemh(path, pairs0); entry_count[0] = int'(pairs0[0][31:0]); end
        1: begin $readmemh(path, pairs1); entry_count[1] = int'(pairs1[0][31:0]); end
        2: begin $readmemh(path, pairs2); entry_count[2] = int'(pairs2[0][31:0]); end
        default: begin $readmemh(path, pairs3); entry_count[3] = int'(pairs3[0][31:0]); end
      endcase
      if (entry_count[head] >= PAIR_DEPTH)
        fail($sformatf("%s holds more entries than the bench keeps", path));
      for (int index = 0; index < PAIR_DEPTH; index++)
        case (head)
          0: repeats0[index] = 0;
          1: repeats1[index] = 0;
          2: repeats2[index] = 0;
          default: repeats3[index] = 0;
        endcase
      path = $sformatf("%s/repeat%0d.hex", case_dir, head);
      if (file_exists(path))
        case (head)
          0: $readmemh(path, repeats0);
          1: $readmemh(path, repeats1);
          2: $readmemh(path, repeats2);
          default: $readmemh(path, repeats3);
        endcase
    end
    beat_count = 0;
    path = {case_dir, "/planes.hex"};
    if (file_exists(path)) begin
      $readmemh(path, beats);
      beat_count = int'(beats[0][31:0]);
    end
    action_count = 0;
    path = {case_dir, "/ring.hex"};
    if (file_exists(path)) begin
      $readmemh(path, actions);
      action_count = int'(actions[0][31:0]);
    end
    $display("case %s: pairs %0d %0d %0d %0d, beats %0d, ring actions %0d", case_dir,
             entry_count[0], entry_count[1], entry_count[2], entry_count[3], beat_count, action_count);
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = test_name;
    case_dir = {"tests/cases/", case_dir};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(pt_period * real'($urandom_range(999)) / 1000.0);
        forever #(pt_period / 2.0) clk_pt = ~clk_pt;
      end
      begin
        #(ring_period * real'($urandom_range(999)) / 1000.0);
        forever #(ring_period / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Resets

  longint core_release_cycle = 0;

  always @(posedge rst_core_n)
    core_release_cycle = cycle;

  // A reset edge is moved off the core clock edge, so that the first cycle
  // after release is well defined in the bench.
  task automatic clear_of_core_edge();
    @(posedge clk_core);
    #(core_period * 0.3);
  endtask

  // Last edge of each clock
  localparam real EDGE_CLEARANCE_NS = 0.25;
  realtime core_edge_ns = 0.0;
  realtime ring_edge_ns = 0.0;
  realtime pt_edge_ns = 0.0;
  realtime reset_fall_ns [3];

  always @(posedge clk_core or negedge clk_core)
    core_edge_ns = $realtime;
  always @(posedge clk_ring or negedge clk_ring)
    ring_edge_ns = $realtime;
  always @(posedge clk_pt or negedge clk_pt)
    pt_edge_ns = $realtime;

  // A reset edge in the time step of a clock edge of its own domain races
  // the bench's checks at that edge, which can sample a register before its
  // asynchronous reset has acted. Every reset edge is therefore held at least
  // 0.25 ns from both edges of its own clock.
  function automatic bit near_clock_edge(input realtime last_edge, input real period);
    real since = $realtime - last_edge;
    return since < EDGE_CLEARANCE_NS || since > period / 2.0 - EDGE_CLEARANCE_NS;
  endfunction

  // Domain 0 core, 1 ring, 2 pass-through
  task automatic drive_reset(input int domain, input logic level);
    bit near;
    for (int tries = 0; tries < 8; tries++) begin
      case (domain)
        0: near = near_clock_edge(core_edge_ns, core_period);
        1: near = near_clock_edge(ring_edge_ns, ring_period);
        default: near = near_clock_edge(pt_edge_ns, pt_period);
      endcase
      if (!near)
        break;
      #(EDGE_CLEARANCE_NS / 2.0);
    end
    if (near)
      fail($sformatf("reset of domain %0d could not be placed clear of its clock's edges", domain));
    if (!level)
      reset_fall_ns[domain] = $realtime;
    case (domain)
      0: rst_core_n = level;
      1: rst_ring_n = level;
      default: rst_pt_n = level;
    endcase
  endtask

  task automatic pulse_resets(input bit core, input bit ring, input bit pt,
                              input real core_ns = CORE_RESET_NS, input real ring_ns = RING_RESET_NS,
                              input real pt_ns = PT_RESET_NS);
    // Callers often wake on a clock edge; the reset must not land on it
    #0.4;
    fork
      if (core) begin
        drive_reset(0, 1'b0);
        #(core_ns);
        drive_reset(0, 1'b1);
      end
      if (ring) begin
        drive_reset(1, 1'b0);
        #(ring_ns);
        drive_reset(1, 1'b1);
      end
      if (pt) begin
        drive_reset(2, 1'b0);
        #(pt_ns);
        drive_reset(2, 1'b1);
      end
    join
  endtask

  // Head sources

  int feed_ptr [4] = '{1, 1, 1, 1};
  int feed_sent [4] = '{0, 0, 0, 0};
  int feed_limit [4] = '{1, 1, 1, 1};
  int gap_percent [4] = '{0, 0, 0, 0};
  int end_state [4] = '{0, 0, 0, 0};
  longint last_accept_cycle [4];
  longint ready_rise_cycle [4];
  int lasts_taken [4] = '{0, 0, 0, 0};
  longint frame_end_cycles [4];
  longint frame_end_max = 0;
  bit measure_frame_end = 1'b0;
  bit limit_frame_end = 1'b0;

  // Line timing
  bit line_open [4];
  longint line_first [4];
  int line_pairs [4];
  int line_splits [4];
  bit line_closing [4];
  longint closing_first [4];
  int closing_pairs [4];
  int closing_splits [4];
  bit measure_lines = 1'b0;
  longint line_cycles_max = 0;
  int lines_measured = 0;

  // Ready after a core reset
  bit ready_seen_since_reset [4];

  task automatic record_line(input int head, input longint cycles, input int pairs, input int splits);
    if (!measure_lines)
      return;
    lines_measured++;
    if (cycles > line_cycles_max)
      line_cycles_max = cycles;
    if (cycles != longint'(pairs + splits))
      fail($sformatf("head %0d line of %0d pairs with %0d two-slot pairs took %0d cycles, expected exactly %0d",
                     head, pairs, splits, cycles, pairs + splits));
  endtask

  task automatic head_step(input int head);
    logic [135:0] entry;
    bit accepted;
    entry = pair_entry(head, feed_ptr[head]);
    accepted = h_valid[head] && h_ready[head];

    // Core reset
    if (!rst_core_n) begin
      if (h_ready[head])
        fail($sformatf("h%0d_ready high during core reset", head));
      end_state[head] = 0;
      line_open[head] = 1'b0;
      line_closing[head] = 1'b0;
      ready_seen_since_reset[head] = 1'b0;
    end else if (!ready_seen_since_reset[head] && h_ready[head]) begin
      ready_seen_since_reset[head] = 1'b1;
      if (cycle - core_release_cycle < CLEAR_CYCLES)
        fail($sformatf("h%0d_ready rose %0d cycles after the core reset, before the %0d-cycle bank clear",
                       head, cycle - core_release_cycle, CLEAR_CYCLES));
    end

    // Frame end
    case (end_state[head])
      1: begin
        if (!h_ready[head])
          end_state[head] = 2;
        else if (cycle - last_accept_cycle[head] > 64)
          fail($sformatf("h%0d_ready still high 64 cycles after the last pair of a frame", head));
      end
      2: begin
        if (h_ready[head]) begin
          end_state[head] = 0;
          ready_rise_cycle[head] = cycle;
          frame_end_cycles[head] = cycle - last_accept_cycle[head];
          if (measure_frame_end && frame_end_cycles[head] > frame_end_max)
            frame_end_max = frame_end_cycles[head];
          if (limit_frame_end && frame_end_cycles[head] > FRAME_END_LIMIT)
            fail($sformatf("head %0d frame end took %0d cycles, limit %0d", head, frame_end_cycles[head],
                           FRAME_END_LIMIT));
        end
      end
      default: ;
    endcase

    // Handshake
    if (accepted) begin
      if (line_closing[head]) begin
        line_closing[head] = 1'b0;
        record_line(head, cycle - closing_first[head], closing_pairs[head], closing_splits[head]);
      end
      if (!line_open[head]) begin
        line_open[head] = 1'b1;
        line_first[head] = cycle;
        line_pairs[head] = 0;
        line_splits[head] = 0;
      end
      line_pairs[head]++;
      if (entry[134])
        line_splits[head]++;
      feed_sent[head]++;
      if (feed_sent[head] >= pair_repeat(head, feed_ptr[head])) begin
        feed_sent[head] = 0;
        feed_ptr[head]++;
      end
      if (entry[135]) begin
        line_open[head] = 1'b0;
        if (entry[132]) begin
          record_line(head, cycle - line_first[head] + 1, line_pairs[head], line_splits[head]);
        end else begin
          line_closing[head] = 1'b1;
          closing_first[head] = line_first[head];
          closing_pairs[head] = line_pairs[head];
          closing_splits[head] = line_splits[head];
        end
      end
      if (entry[132]) begin
        lasts_taken[head]++;
        line_open[head] = 1'b0;
        if (!entry[133]) begin
          end_state[head] = 1;
          last_accept_cycle[head] = cycle;
        end
      end
    end

    // Next pair
    if (h_valid[head] && !accepted)
      return;
    if (end_state[head] == 0 && feed_ptr[head] < feed_limit[head] &&
        !(gap_percent[head] > 0 && $urandom_range(99) < gap_percent[head])) begin
      entry = pair_entry(head, feed_ptr[head]);
      h_valid[head] <= 1'b1;
      h_data[head] <= entry[127:0];
      h_frame[head] <= entry[131:128];
      h_last[head] <= entry[132];
    end else begin
      h_valid[head] <= 1'b0;
      h_last[head] <= 1'b0;
    end
  endtask

  always @(posedge clk_core)
    if (judging)
      for (int head = 0; head < 4; head++)
        head_step(head);

  // Ready bound: with pl_tready high, an enabled head's ready returns within
  // READY_LIMIT cycles of its frame's last pair. A miss is printed when it
  // happens and judged at the end of the run, so that the run still reports
  // how long each head waited and checks the plane frames.
  bit limit_ready = 1'b0;
  logic [3:0] enabled_heads = 4'hF;
  bit ready_missed [4];
  longint ready_wait_max [4];
  int ready_misses = 0;

  always @(posedge clk_core)
    if (judging && rst_core_n && limit_ready)
      for (int head = 0; head < 4; head++)
        if (enabled_heads[head] && end_state[head] != 0) begin
          if (cycle - last_accept_cycle[head] > ready_wait_max[head])
            ready_wait_max[head] = cycle - last_accept_cycle[head];
          ready_bound: assert (cycle - last_accept_cycle[head] <= READY_LIMIT)
          else if (!ready_missed[head]) begin
            ready_missed[head] = 1'b1;
            ready_misses++;
            $display("note %s: h%0d_ready still low %0d cycles after the last pair of frame %0d (core cycle %0d)",
                     test_name, head, READY_LIMIT, int'(pair_entry(head, feed_ptr[head] - 1)[131:128]), cycle);
          end
        end

  task automatic report_ready_waits();
    for (int head = 0; head < 4; head++)
      $display("note %s: h%0d_ready longest wait after a last pair %0d cycles", test_name, head,
               ready_wait_max[head]);
  endtask

  task automatic check_ready_bound();
    if (ready_misses > 0)
      fail($sformatf("%0d enabled heads kept their ready low more than %0d cycles after a last pair (longest %0d, %0d, %0d and %0d cycles)",
                     ready_misses, READY_LIMIT, ready_wait_max[0], ready_wait_max[1], ready_wait_max[2],
                     ready_wait_max[3]));
    pass_check($sformatf("every enabled head's ready rose within %0d cycles of a last pair", READY_LIMIT));
  endtask

  // Index just past the next `frames` last pairs from `from`
  function automatic int frames_end(input int head, input int from, input int frames);
    int index = from;
    int seen = 0;
    while (seen < frames) begin
      if (index > entry_count[head])
        fail($sformatf("head %0d has no frame left to feed", head));
      if (pair_entry(head, index)[132])
        seen++;
      index++;
    end
    return index;
  endfunction

  task automatic release_frames(input int head, input int frames);
    feed_limit[head] = frames_end(head, feed_limit[head], frames);
  endtask

  // Feed up to, not including, the last pair of the next frame
  task automatic release_to_last(input int head);
    feed_limit[head] = frames_end(head, feed_limit[head], 1) - 1;
  endtask

  task automatic release_rest();
    for (int head = 0; head < 4; head++)
      feed_limit[head] = entry_count[head] + 1;
  endtask

  function automatic int case_frames();
    int frames = 0;
    for (int index = 1; index <= beat_count; index++)
      frames += int'(beats[index][64]);
    return frames;
  endfunction

  task automatic release_all(input int frames);
    for (int head = 0; head < 4; head++)
      release_frames(head, frames);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fed(input int head, input int limit_cycles = 60000);
    longint start = cycle;
    while (!(feed_ptr[head] >= feed_limit[head] && end_state[head] == 0)) begin
      @(posedge clk_core);
      if (cycle - start > limit_cycles)
        fail($sformatf("head %0d did not take its pairs (entry %0d of %0d, frame-end state %0d) in %0d cycles",
                       head, feed_ptr[head], feed_limit[head], end_state[head], limit_cycles));
    end
  endtask

  task automatic wait_all_fed(input int limit_cycles = 60000);
    for (int head = 0; head < 4; head++)
      wait_fed(head, limit_cycles);
  endtask

  task automatic wait_taken(input int head, input int limit_cycles = 60000);
    longint start = cycle;
    while (feed_ptr[head] < feed_limit[head]) begin
      @(posedge clk_core);
      if (cycle - start > limit_cycles)
        fail($sformatf("head %0d did not take its pairs (entry %0d of %0d) in %0d cycles",
                       head, feed_ptr[head], feed_limit[head], limit_cycles));
    end
  endtask

  // Plane stream monitor

  int beat_ptr = 1;
  int beat_in_frame = 0;
  int frames_received = 0;
  int frames_cut = 0;
  int ready_mode = 0;
  int ready_percent = 100;
  bit stall_hold = 1'b0;
  logic [64:0] stall_beat;
  longint last_beat_cycle;

  function automatic string describe_beat(input logic [64:0] beat, input bit header);
    if (header)
      return $sformatf("header marker %h sent %0d frame %0d planes %0d drops %0d heads %b low %h last %b",
                       beat[63:48], beat[47:36], beat[35:32], beat[31:24], beat[23:8], beat[7:4], beat[3:0],
                       beat[64]);
    return $sformatf("plane m (%0d, %0d, %0d) e %0d last %b", $signed(beat[63:48]), $signed(beat[47:32]),
                     $signed(beat[31:16]), $signed(beat[15:0]), beat[64]);
  endfunction

  always @(posedge clk_core) begin
    if (!judging) begin
      // not judged before the resets fall
    end else if (!rst_core_n) begin
      if (pl_tvalid)
        fail("pl_tvalid high during core reset");
      if (beat_in_frame > 0) begin
        while (beat_ptr <= beat_count && !beats[beat_ptr][64])
          beat_ptr++;
        beat_ptr++;
        beat_in_frame = 0;
        frames_cut++;
        $display("note %s: plane frame %0d cut by the core reset", test_name, frames_received);
      end
      stall_hold = 1'b0;
    end else begin
      if (stall_hold) begin
        if (!pl_tvalid)
          fail("pl_tvalid fell before its beat was taken");
        if ({pl_tlast, pl_tdata} !== stall_beat)
          fail($sformatf("plane beat changed while pl_tready was low: %h then %h", stall_beat,
                         {pl_tlast, pl_tdata}));
      end
      if (pl_tvalid && pl_tready) begin
        if (beat_ptr > beat_count)
          fail($sformatf("unexpected plane beat %s",
                         describe_beat({pl_tlast, pl_tdata}, beat_in_frame == 0)));
        if ({pl_tlast, pl_tdata} !== beats[beat_ptr][64:0])
          fail($sformatf("plane frame %0d beat %0d: expected %s, got %s", frames_received, beat_in_frame,
                         describe_beat(beats[beat_ptr][64:0], beat_in_frame == 0),
                         describe_beat({pl_tlast, pl_tdata}, beat_in_frame == 0)));
        beat_ptr++;
        beat_in_frame++;
        if (pl_tlast) begin
          $display("note %s: plane frame %0d of %0d beats matches the model", test_name, frames_received,
                   beat_in_frame);
          frames_received++;
          beat_in_frame = 0;
          last_beat_cycle = cycle;
        end
      end
      stall_hold = pl_tvalid && !pl_tready;
      stall_beat = {pl_tlast, pl_tdata};
    end
    case (ready_mode)
      0: pl_tready <= 1'b1;
      1: pl_tready <= $urandom_range(99) < ready_percent;
      default: pl_tready <= 1'b0;
    endcase
  end

  task automatic wait_planes(input int frames, input int limit_cycles = 60000);
    longint start = cycle;
    while (frames_received < frames) begin
      @(posedge clk_core);
      if (cycle - start > limit_cycles)
        fail($sformatf("plane frame %0d did not arrive in %0d cycles", frames_received, limit_cycles));
    end
  endtask

  task automatic expect_no_planes(input int frames, input string reason);
    if (frames_received != frames || beat_in_frame != 0)
      fail($sformatf("a plane frame arrived %s", reason));
  endtask

  task automatic check_all_planes();
    if (beat_ptr != beat_count + 1)
      fail($sformatf("only %0d of the %0d expected plane beats arrived", beat_ptr - 1, beat_count));
    pass_check($sformatf("%0d plane frames and %0d beats match the model, %0d cut by a core reset",
                         frames_received, beat_count, frames_cut));
  endtask

  // Pass-through pipe

  logic [191:0] pt_history [4];
  bit pt_loose [4];
  int pt_release_edges = 100;
  longint pt_checked = 0;

  function automatic logic [191:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk_pt) begin
    for (int stage = 3; stage > 0; stage--) begin
      pt_history[stage] = pt_history[stage - 1];
      pt_loose[stage] = pt_loose[stage - 1];
    end
    pt_history[0] = pt_in;
    if (!judging) begin
      // not judged before the resets fall
    end else if (!rst_pt_n) begin
      pt_release_edges = 0;
      if (pt_out !== '0)
        fail("pt_out not zero during the pass-through reset");
      for (int stage = 0; stage < 4; stage++) begin
        pt_history[stage] = '0;
        pt_loose[stage] = 1'b1;
      end
    end else begin
      if (pt_release_edges < 100)
        pt_release_edges++;
      // The two-flop reset synchronizer may still hold stage 1 clear here
      pt_loose[0] = pt_release_edges <= 2;
      if (pt_loose[3] ? (pt_out !== pt_history[3] && pt_out !== '0) : pt_out !== pt_history[3])
        fail($sformatf("pt_out %h, expected %h (pt_in three clk_pt edges earlier)", pt_out, pt_history[3]));
      pt_checked++;
    end
    pt_in <= random_wide();
  end

  // Ring host

  logic [47:0] ring_received [$];
  byte unsigned ring_burst [$];
  byte unsigned long_burst [$];
  bit long_burst_expected = 1'b0;
  int ring_fragments = 0;
  bit ring_lock = 1'b0;
  int busy_seen = 0;

  // Edge at which byte 0 of the last whole packet was taken from ring_out
  realtime burst_start_ns;
  realtime response_ns;

  always @(posedge clk_ring) begin
    if (!judging) begin
      // not judged before the resets fall
    end else if (!rst_ring_n) begin
      if (ring_out_valid)
        fail("ring_out_valid high during ring reset");
      if (ring_burst.size() > 0)
        ring_fragments++;
      ring_burst.delete();
    end else if (ring_out_valid) begin
      if (ring_burst.size() == 0)
        burst_start_ns = $realtime;
      ring_burst.push_back(ring_out_data);
      if (ring_burst.size() > RING_PACKET_BYTES && !long_burst_expected)
        fail("ring packet longer than six bytes");
    end else if (ring_burst.size() > 0) begin
      if (ring_burst.size() == RING_PACKET_BYTES) begin
        ring_received.push_back({ring_burst[0], ring_burst[1], ring_burst[2], ring_burst[3], ring_burst[4],
                                 ring_burst[5]});
        response_ns = burst_start_ns;
      end
      else if (long_burst_expected)
        long_burst = ring_burst;
      else
        ring_fragments++;
      ring_burst.delete();
    end
  end

  // Ring output timing
  // The ring outputs belong to clk_ring, so they may change only shortly
  // after its rising edge or when rst_ring_n is asserted. The 10 ns window
  // is well inside the constraints' 25 ns output budget and wide enough for
  // the cell delays of a netlist run.
  localparam real RING_OUTPUT_WINDOW_NS = 10.0;
  realtime ring_rise_ns = 0.0;
  realtime ring_reset_ns = 0.0;
  logic [8:0] ring_out_seen;

  always @(posedge clk_ring)
    ring_rise_ns = $realtime;

  always @(negedge rst_ring_n)
    ring_reset_ns = $realtime;

  always @(ring_out_valid or ring_out_data) begin
    if (judging && $realtime - ring_rise_ns > RING_OUTPUT_WINDOW_NS &&
        $realtime - ring_reset_ns > RING_OUTPUT_WINDOW_NS)
      fail($sformatf("ring outputs changed from valid %b data 0x%02h to valid %b data 0x%02h %0.3f ns after a clk_ring rising edge, outside the %0.1f ns window",
                     ring_out_seen[8], ring_out_seen[7:0], ring_out_valid, ring_out_data,
                     $realtime - ring_rise_ns, RING_OUTPUT_WINDOW_NS));
    ring_out_seen = {ring_out_valid, ring_out_data};
  end

  function automatic logic [47:0] ring_packet(input int node, input logic [1:0] operation,
                                              input logic [7:0] address, input logic [31:0] data);
    return {3'(node), operation, RING_STATUS_UNSEEN, 1'b0, address, data};
  endfunction

  task automatic ring_send(input logic [47:0] packet);
    // Bytes change 1 ns after the ring clock edge, clear of the node's sampling
    for (int index = 0; index < RING_PACKET_BYTES; index++) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[47 - 8 * index -: 8];
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_lock_take();
    while (ring_lock)
      @(posedge clk_ring);
    ring_lock = 1'b1;
  endtask

  // One packet and its return; `returned` is 0 when it came back cut or not at all
  task automatic ring_transfer(input int node, input logic [1:0] operation, input logic [7:0] address,
                               input logic [31:0] data, output int status, output logic [31:0] read_data,
                               output bit returned, input bit lossy = 1'b0);
    logic [47:0] packet;
    logic [47:0] response;
    int waited = 0;
    packet = ring_packet(node, operation, address, data);
    ring_lock_take();
    ring_received.delete();
    ring_send(packet);
    while (ring_received.size() == 0 && waited < 64) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_lock = 1'b0;
    returned = ring_received.size() != 0;
    status = 0;
    read_data = '0;
    if (!returned) begin
      if (!lossy)
        fail($sformatf("ring packet %h did not come back", packet));
      return;
    end
    response = ring_received.pop_front();
    if (response[47:43] != packet[47:43] || response[40] || response[39:32] != address)
      fail($sformatf("ring packet %h came back as %h", packet, response));
    if (operation != RING_OP_FETCH && response[31:0] != data)
      fail($sformatf("ring packet %h came back with its data changed: %h", packet, response));
    status = int'(response[42:41]);
    read_data = response[31:0];
  endtask

  task automatic reg_write_status(input int node, input logic [7:0] address, input logic [31:0] data,
                                  output int status);
    logic [31:0] unused;
    bit returned;
    int tries = 0;
    do begin
      ring_transfer(node, RING_OP_WRITE, address, data, status, unused, returned);
      tries++;
      if (status == int'(RING_STATUS_BUSY))
        busy_seen++;
    end while (status == int'(RING_STATUS_BUSY) && tries < 20);
  endtask

  task automatic reg_write(input int node, input logic [7:0] address, input logic [31:0] data);
    int status;
    reg_write_status(node, address, data, status);
    if (status != int'(RING_STATUS_DONE))
      fail($sformatf("write of node %0d register 0x%02h = 0x%08h returned status %0d", node, address, data,
                     status));
    if (node == 0 && address == REG_HEAD_ENABLE)
      enabled_heads = data[3:0];
  endtask

  // A write sent once; its status is checked by the caller
  task automatic reg_write_once(input int node, input logic [7:0] address, input logic [31:0] data,
                                output int status);
    logic [31:0] unused;
    bit returned;
    ring_transfer(node, RING_OP_WRITE, address, data, status, unused, returned);
  endtask

  task automatic reg_read(input int node, input logic [7:0] address, output logic [31:0] value,
                          input logic [31:0] request_data = 32'h0);
    int status;
    bit returned;
    int tries = 0;
    do begin
      ring_transfer(node, RING_OP_READ, address, request_data, status, value, returned);
      tries++;
    end while (status == int'(RING_STATUS_BUSY) && tries < 20);
    if (status != int'(RING_STATUS_DONE))
      fail($sformatf("read request of node %0d register 0x%02h returned status %0d", node, address, status));
    tries = 0;
    do begin
      ring_transfer(node, RING_OP_FETCH, address, 32'h0, status, value, returned);
      tries++;
    end while (status == int'(RING_STATUS_BUSY) && tries < 20);
    if (status != int'(RING_STATUS_DONE))
      fail($sformatf("fetch of node %0d register 0x%02h returned status %0d", node, address, status));
  endtask

  task automatic reg_expect(input int node, input logic [7:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what,
                            input logic [31:0] request_data = 32'h0);
    logic [31:0] value;
    reg_read(node, address, value, request_data);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: node %0d register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, node,
                     address, value, expected, mask));
    pass_check($sformatf("%s: node %0d register 0x%02h = 0x%08h", what, node, address, value));
  endtask

  // Ring actions of one group from the case file
  task automatic apply_group(input int group);
    logic [63:0] action;
    int applied = 0;
    for (int index = 1; index <= action_count; index++) begin
      action = actions[index];
      if (int'(action[59:56]) != group)
        continue;
      applied++;
      if (action[63:60] == 4'd0)
        reg_write(int'(action[55:48]), action[47:40], action[31:0]);
      else
        reg_expect(int'(action[55:48]), action[47:40], 32'hFFFF_FFFF, action[31:0], "case file");
    end
    if (applied == 0)
      fail($sformatf("ring group %0d is empty", group));
  endtask

  // Value of the first write of a group to node and address
  function automatic logic [31:0] group_value(input int group, input int node, input logic [7:0] address);
    for (int index = 1; index <= action_count; index++)
      if (int'(actions[index][59:56]) == group && int'(actions[index][55:48]) == node &&
          actions[index][47:40] == address)
        return actions[index][31:0];
    fail($sformatf("ring group %0d writes no node %0d register 0x%02h", group, node, address));
    return '0;
  endfunction

  // Common steps

  task automatic power_on();
    // Every reset is released at its minimum length
    wait (judging);
    fork
      begin
        #(reset_fall_ns[2] + PT_RESET_NS - $realtime);
        drive_reset(2, 1'b1);
      end
      begin
        #(reset_fall_ns[0] + CORE_RESET_NS - $realtime);
        drive_reset(0, 1'b1);
      end
      begin
        #(reset_fall_ns[1] + RING_RESET_NS - $realtime);
        drive_reset(1, 1'b1);
      end
    join
    @(posedge clk_ring);
    @(posedge clk_ring);
    @(posedge clk_ring);
  endtask

  task automatic finish_pass();
    if (pt_checked == 0)
      fail("the pass-through pipe was never checked");
    if (failed)
      return;
    $display("summary %s: %0d checks, %0d ring writes refused as busy, %0d ring fragments, %0d pt edges checked, %0d core cycles",
             test_name, checks, busy_seen, ring_fragments, pt_checked, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic print_frame_end_figure();
    if (frame_end_max == 0)
      fail("no frame end was measured");
    $display("FIGURE frame_end_cycles %0d", frame_end_max);
  endtask

  // Runs

  // Runs

  task automatic release_sync_frames();
    // After every core reset a partition drops pairs up to its next hd_last
    for (int head = 0; head < 4; head++)
      if (entry_count[head] > 0)
        release_frames(head, 1);
  endtask

  task automatic clear_core_reset_bits();
    for (int node = 0; node < 5; node++)
      reg_write(node, REG_STATUS, 32'h1);
  endtask

  task automatic wait_lasts(input int head, input int count, input int limit_cycles = 60000);
    longint start = cycle;
    while (lasts_taken[head] < count) begin
      @(posedge clk_core);
      if (cycle - start > limit_cycles)
        fail($sformatf("head %0d did not take the last pair of frame %0d", head, count));
    end
  endtask

  task automatic write_expect_status(input int node, input logic [7:0] address, input logic [31:0] data,
                                     input int expected, input string what);
    int status;
    reg_write_once(node, address, data, status);
    if (status != expected)
      fail($sformatf("%s: write of node %0d register 0x%02h returned status %0d, expected %0d", what, node,
                     address, status, expected));
    pass_check($sformatf("%s: node %0d register 0x%02h write returned status %0d", what, node, address, status));
  endtask

  task automatic transfer_expect_status(input int node, input logic [1:0] operation, input int expected,
                                        input string what);
    int status;
    logic [31:0] value;
    bit returned;
    ring_transfer(node, operation, REG_STATUS, 32'h0, status, value, returned);
    if (status != expected)
      fail($sformatf("%s: operation %0d on node %0d returned status %0d, expected %0d", what, operation, node,
                     status, expected));
    pass_check($sformatf("%s: operation %0d on node %0d returned status %0d", what, operation, node, status));
  endtask

  // Workload

  task automatic run_workload();
    int expected_lines = 0;
    watchdog_cycles = 120000;
    for (int head = 0; head < 4; head++)
      for (int index = 1; index <= entry_count[head]; index++)
        if (pair_entry(head, index)[135])
          expected_lines++;
    measure_lines = 1'b1;
    measure_frame_end = 1'b1;
    limit_frame_end = 1'b1;
    power_on();
    release_sync_frames();

    // Poses are committed while the first frame is voted
    fork
      apply_group(0);
      release_all(2);
    join
    wait_all_fed();
    wait_planes(2);

    if (lines_measured != expected_lines)
      fail($sformatf("%0d lines timed, %0d fed", lines_measured, expected_lines));
    pass_check($sformatf("%0d lines each took one cycle a pair and one more a two-slot pair", lines_measured));
    $display("FIGURE line_cycles %0d", line_cycles_max);
    print_frame_end_figure();
    reg_expect(0, REG_STATUS, 32'hFFFF_0003, 32'h0002_0001, "two plane frames sent, commit taken");
    check_all_planes();
  endtask

  // Worst frame end

  task automatic run_frame_end();
    longint clear_end = 0;
    watchdog_cycles = 120000;
    measure_frame_end = 1'b1;
    limit_frame_end = 1'b1;
    power_on();
    release_sync_frames();
    apply_group(0);

    // 64 peaks from every head
    release_all(1);
    wait_all_fed();
    for (int head = 0; head < 4; head++)
      if (ready_rise_cycle[head] > clear_end)
        clear_end = ready_rise_cycle[head];
    print_frame_end_figure();
    measure_frame_end = 1'b0;
    limit_frame_end = 1'b0;

    // A one-line frame voted while the top still merges the first
    release_all(1);
    wait_planes(1, 40000);
    // The trailer that starts the frame work is taken before the 480-cycle clear
    $display("FIGURE frame_work_cycles %0d", last_beat_cycle - (clear_end - CLEAR_CYCLES));
    wait_all_fed();
    for (int head = 0; head < 4; head++)
      $display("note %s: head %0d frame end of the one-line frame %0d cycles", test_name, head,
               frame_end_cycles[head]);
    wait_planes(2);
    apply_group(1);
    check_all_planes();
  endtask

  // Resets in traffic

  task automatic run_resets();
    int status;
    int lossy_status;
    logic [31:0] value;
    logic [31:0] unused;
    bit returned;
    watchdog_cycles = 160000;
    power_on();
    release_sync_frames();

    // Frame 1 is cut by a core reset held long enough for ring refusals
    for (int head = 0; head < 4; head++)
      release_to_last(head);
    status = 40 + $urandom_range(200);
    while (feed_ptr[0] <= status)
      @(posedge clk_core);
    clear_of_core_edge();
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 3000.0);
      begin
        // The rest of the frame is offered during the reset and in its first cycle after
        for (int head = 0; head < 4; head++)
          release_frames(head, 1);
        #300;
        write_expect_status(0, REG_MERGE_DISTANCE, 32'd55, int'(RING_STATUS_IN_RESET), "top write in core reset");
        write_expect_status(3, REG_THRESHOLD, 32'h100, int'(RING_STATUS_IN_RESET), "head 2 write in core reset");
      end
    join
    // First ring access after the core reset: refused or applied whole
    reg_write_once(1, REG_THRESHOLD, 32'h0000_1111, status);
    if (status == int'(RING_STATUS_DONE))
      reg_expect(1, REG_THRESHOLD, 32'hFFFF_FFFF, 32'h0000_1111, "write just after the core reset taken");
    else if (status == int'(RING_STATUS_IN_RESET))
      reg_expect(1, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, "write just after the core reset refused");
    else
      fail($sformatf("write just after the core reset returned status %0d", status));
    reg_write(1, REG_THRESHOLD, THRESHOLD_DEFAULT);
    reg_expect(0, REG_MERGE_DISTANCE, 32'hFFFF_FFFF, 32'(MERGE_DISTANCE_DEFAULT), "refused write not applied");
    reg_expect(3, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, "refused write not applied");
    reg_expect(0, REG_STATUS, 32'h1, 32'h1, "core reset seen");
    clear_core_reset_bits();

    // Frame 2, with a ring reset cutting a write and a pass-through reset
    release_all(1);
    wait_cycles(200 + $urandom_range(200));
    ring_lock_take();
    ring_received.delete();
    fork
      ring_send(ring_packet(2, RING_OP_WRITE, REG_THRESHOLD, 32'h5A5A_A5A5));
      begin
        repeat (2 + $urandom_range(3)) @(posedge clk_ring);
        #(ring_period * real'($urandom_range(99)) / 100.0);
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    ring_lock = 1'b0;
    // First ring access after the ring reset: its first bytes can meet the synchronizers
    ring_transfer(4, RING_OP_WRITE, REG_THRESHOLD, 32'h0003_0000, lossy_status, unused, returned, 1'b1);
    reg_read(2, REG_THRESHOLD, value);
    if (value != THRESHOLD_DEFAULT && value != 32'h5A5A_A5A5)
      fail($sformatf("write cut by the ring reset left 0x%08h, neither the old nor the new value", value));
    pass_check($sformatf("write cut by the ring reset left 0x%08h", value));
    reg_read(4, REG_THRESHOLD, value);
    if (returned && lossy_status == int'(RING_STATUS_DONE) ? value != 32'h0003_0000 :
        value != THRESHOLD_DEFAULT && value != 32'h0003_0000)
      fail($sformatf("write just after the ring reset (returned %0d, status %0d) left 0x%08h", returned,
                     lossy_status, value));
    pass_check($sformatf("write just after the ring reset (returned %0d, status %0d) left 0x%08h", returned,
                         lossy_status, value));
    reg_expect(0, REG_HEAD_ENABLE, 32'hFFFF_FFFF, 32'hF, "ring reset left the head mask");
    reg_expect(2, REG_STATUS, 32'h1, 32'h0, "ring reset alone sets no core reset bit");
    wait_cycles(100 + $urandom_range(100));
    pulse_resets(1'b0, 1'b0, 1'b1);

    // Plane stream of frame 2 cut by a core reset
    ready_mode = 2;
    wait_all_fed();
    while (!pl_tvalid)
      @(posedge clk_core);
    ready_mode = 0;
    while (beat_in_frame < 2)
      @(posedge clk_core);
    ready_mode = 2;
    wait_cycles(50);
    if (beat_in_frame == 0)
      fail("the plane frame ended before the core reset could cut it");
    clear_of_core_edge();
    pulse_resets(1'b1, 1'b0, 1'b0);
    ready_mode = 0;
    if (frames_cut != 1)
      fail("the core reset did not cut the plane frame");

    // Frame 3 is dropped and frame 4 voted, recognized by its header
    release_all(2);
    wait_all_fed();
    wait_planes(1);

    // Frame 5: head 0 ends it one cycle before every reset together at minimum length
    release_frames(0, 1);
    for (int head = 1; head < 4; head++)
      release_to_last(head);
    wait_lasts(0, lasts_taken[0] + 1);
    #(core_period * 0.3);
    fork
      pulse_resets(1'b1, 1'b1, 1'b1);
      begin
        release_frames(0, 2);
        for (int head = 1; head < 4; head++)
          release_frames(head, 3);
      end
    join

    // Head 0 votes frame 7 first, heads 1 to 3 frame 6: only frame 7 is merged
    wait_all_fed();
    wait_planes(2);
    reg_expect(0, REG_STATUS, 32'hFFFF_0000, 32'h0001_0000, "one plane frame since the last core reset");
    check_all_planes();
  endtask

  // Resets in each cycle of a ring write crossing into the core

  task automatic run_reset_sweep();
    int steps = 64;
    int kinds = 3;
    int sweep_applied = 0;
    int sweep_lost = 0;
    logic [31:0] old_value [5];
    logic [31:0] new_value;
    logic [31:0] value;
    logic [7:0] address;
    int node;
    bit status_set [5] = '{0, 0, 0, 0, 0};
    watchdog_cycles = 400000;
    void'($value$plusargs("steps=%d", steps));
    power_on();
    clear_core_reset_bits();
    old_value[0] = 32'(MERGE_DISTANCE_DEFAULT);
    for (int index = 1; index < 5; index++)
      old_value[index] = THRESHOLD_DEFAULT;

    for (int step = 0; step < steps; step++) begin
      for (int kind = 0; kind < kinds; kind++) begin
        // Kind 0 is the ring reset alone, 1 the core reset alone, 2 both
        node = (step * kinds + kind) % 5;
        address = node == 0 ? REG_MERGE_DISTANCE : REG_THRESHOLD;
        new_value = node == 0 ? {16'h0, old_value[0][15:0] ^ 16'h5AA5} : old_value[node] ^ 32'hA55A_5AA5;
        if (kind != 0 && status_set[node]) begin
          reg_write(node, REG_STATUS, 32'h1);
          status_set[node] = 1'b0;
        end
        ring_lock_take();
        ring_received.delete();
        fork
          ring_send(ring_packet(node, RING_OP_WRITE, address, new_value));
          begin
            // Byte 5 reaches node N about 2 N ring cycles after the host sends it
            repeat (5 + 2 * node) @(posedge clk_ring);
            #(core_period * step + 1.3);
            pulse_resets(kind != 0, kind != 1, 1'b0);
          end
        join
        repeat (16) @(posedge clk_ring);
        ring_lock = 1'b0;
        reg_read(node, address, value);
        if (kind == 0) begin
          if (value != old_value[node] && value != new_value)
            fail($sformatf("step %0d: ring reset during the write left node %0d at 0x%08h (old 0x%08h, new 0x%08h)",
                           step, node, value, old_value[node], new_value));
          if (value == new_value)
            sweep_applied++;
          else
            sweep_lost++;
          old_value[node] = value;
        end else begin
          if (value != (node == 0 ? 32'(MERGE_DISTANCE_DEFAULT) : THRESHOLD_DEFAULT))
            fail($sformatf("step %0d kind %0d: node %0d holds 0x%08h after a core reset, not its default", step,
                           kind, node, value));
          reg_expect(node, REG_STATUS, 32'h1, 32'h1, $sformatf("step %0d kind %0d core reset seen", step, kind));
          for (int index = 0; index < 5; index++) begin
            old_value[index] = index == 0 ? 32'(MERGE_DISTANCE_DEFAULT) : THRESHOLD_DEFAULT;
            status_set[index] = 1'b1;
          end
        end
      end
    end
    // Writes both lost and applied show that the steps span the transfer
    if (sweep_applied == 0 || sweep_lost == 0)
      fail($sformatf("ring resets left %0d writes applied and %0d lost, so the steps miss the transfer",
                     sweep_applied, sweep_lost));
    pass_check($sformatf("%0d ring writes met a ring, core or joint reset, one core cycle apart; %0d applied and %0d lost under a ring reset",
                         steps * kinds, sweep_applied, sweep_lost));

    // Frames after recovery
    release_sync_frames();
    release_all(1);
    wait_all_fed();
    wait_planes(1);
    check_all_planes();
  endtask

  // Top shadowed registers: MERGE_COS, MERGE_DISTANCE, then 48 pose words

  function automatic logic [7:0] shadow_address(input int index);
    if (index < 2)
      return REG_MERGE_COS + 8'(index);
    return REG_POSE_BASE + 8'(16 * ((index - 2) / 12) + (index - 2) % 12);
  endfunction

  function automatic logic [15:0] shadow_default(input int index);
    if (index == 0)
      return MERGE_COS_DEFAULT;
    if (index == 1)
      return MERGE_DISTANCE_DEFAULT;
    return ((index - 2) % 12) inside {0, 4, 8} ? 16'd32767 : 16'd0;
  endfunction

  function automatic logic [31:0] shadow_read_value(input int index, input logic [15:0] value);
    return index < 2 ? {16'h0, value} : {{16{value[15]}}, value};
  endfunction

  // A value of its own for every register, both signs
  function automatic logic [15:0] shadow_pattern(input int index);
    return 16'(index * 16'h0A53 + 16'h1C3E) ^ (index % 2 ? 16'h8000 : 16'h0);
  endfunction

  task automatic check_shadow_registers();
    for (int index = 0; index < 50; index++)
      reg_expect(0, shadow_address(index), 32'hFFFF_FFFF, shadow_read_value(index, shadow_default(index)),
                 "shadow default");
    for (int index = 0; index < 50; index++)
      reg_write(0, shadow_address(index), {16'hC0DE, shadow_pattern(index)});

    // Read requests carry data bytes, which must not reach the register
    for (int index = 0; index < 50; index++)
      reg_expect(0, shadow_address(index), 32'hFFFF_FFFF, shadow_read_value(index, shadow_pattern(index)),
                 "shadow written", ~{16'h0, shadow_pattern(index)});
    for (int index = 0; index < 50; index++)
      reg_expect(0, shadow_address(index), 32'hFFFF_FFFF, shadow_read_value(index, shadow_pattern(index)),
                 "shadow kept through a read request with data");
    for (int index = 0; index < 50; index++)
      reg_write(0, shadow_address(index), {16'h0, shadow_default(index)});
  endtask

  // Metal revision

  function automatic logic [7:0] revision_address(input int node);
    return node == 0 ? TOP_REVISION_ADDRESS : PARTITION_REVISION_ADDRESS;
  endfunction

  task automatic check_revision();
    logic [31:0] expected;
    expected = {24'h0, 8'(METAL_REVISION)};
    for (int node = 0; node < 5; node++)
      reg_expect(node, revision_address(node), 32'hFFFF_FFFF, expected, "revision");

    // Read-only: a write and the data bytes of a read request change nothing
    for (int node = 0; node < 5; node++)
      reg_write(node, revision_address(node), ~expected);
    for (int node = 0; node < 5; node++)
      reg_expect(node, revision_address(node), 32'hFFFF_FFFF, expected, "revision kept through a write",
                 ~expected);
  endtask

  // Ring registers, commit and refusals

  task automatic run_ring();
    int status;
    logic [31:0] value;
    logic [31:0] threshold_new;
    logic [31:0] pose_first;
    logic [47:0] first;
    logic [47:0] second;
    int waited;
    watchdog_cycles = 220000;
    power_on();
    release_sync_frames();

    // Identity and reset values
    reg_expect(0, REG_ID, 32'hFFFF_FFFF, TOP_ID, "top ID");
    for (int node = 1; node < 5; node++)
      reg_expect(node, REG_ID, 32'hFFFF_FFFF, HEAD_ID, "partition ID");
    for (int node = 0; node < 5; node++)
      reg_expect(node, REG_STATUS, 32'hFFFF_FFFF, 32'h1, "status after reset");
    for (int node = 1; node < 5; node++)
      reg_expect(node, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, "threshold default");
    reg_expect(0, REG_HEAD_ENABLE, 32'hFFFF_FFFF, 32'hF, "head enable default");
    reg_expect(0, REG_MERGE_COS, 32'hFFFF_FFFF, 32'(MERGE_COS_DEFAULT), "merge cosine default");
    reg_expect(0, REG_MERGE_DISTANCE, 32'hFFFF_FFFF, 32'(MERGE_DISTANCE_DEFAULT), "merge distance default");
    reg_expect(0, REG_POSE_BASE + 8'h00, 32'hFFFF_FFFF, 32'd32767, "pose 0 diagonal");
    reg_expect(0, REG_POSE_BASE + 8'h11, 32'hFFFF_FFFF, 32'd0, "pose 1 off-diagonal");
    reg_expect(0, REG_POSE_BASE + 8'h24, 32'hFFFF_FFFF, 32'd32767, "pose 2 diagonal");
    reg_expect(0, REG_POSE_BASE + 8'h38, 32'hFFFF_FFFF, 32'd32767, "pose 3 diagonal");
    reg_expect(0, REG_POSE_BASE + 8'h1B, 32'hFFFF_FFFF, 32'd0, "pose 1 translation");
    check_shadow_registers();

    // Unknown addresses
    reg_expect(0, 8'h07, 32'hFFFF_FFFF, 32'h0, "unknown address");
    reg_expect(0, 8'h4C, 32'hFFFF_FFFF, 32'h0, "unknown address");
    reg_expect(0, 8'h80, 32'hFFFF_FFFF, 32'h0, "unknown address");
    reg_expect(2, 8'h05, 32'hFFFF_FFFF, 32'h0, "unknown address");
    reg_expect(3, 8'h40, 32'hFFFF_FFFF, 32'h0, "unknown address");
    reg_write(0, 8'h07, 32'h1234_5678);
    reg_write(4, 8'h07, 32'h1234_5678);
    reg_expect(0, 8'h07, 32'hFFFF_FFFF, 32'h0, "write to an unknown address ignored");
    reg_expect(4, 8'h07, 32'hFFFF_FFFF, 32'h0, "write to an unknown address ignored");

    check_revision();

    // Status bit 0 is cleared by writing 1
    reg_write(2, REG_STATUS, 32'h0);
    reg_expect(2, REG_STATUS, 32'h1, 32'h1, "writing 0 keeps the core reset bit");
    clear_core_reset_bits();
    for (int node = 0; node < 5; node++)
      reg_expect(node, REG_STATUS, 32'hFFFF_FFFF, 32'h0, "status cleared");

    // Writes and read-back
    reg_write(3, REG_THRESHOLD, 32'h89AB_CDEF);
    reg_expect(3, REG_THRESHOLD, 32'hFFFF_FFFF, 32'h89AB_CDEF, "threshold written");
    reg_write(0, REG_MERGE_COS, 32'h0000_7000);
    reg_expect(0, REG_MERGE_COS, 32'hFFFF_FFFF, 32'h0000_7000, "merge cosine written");
    reg_write(0, REG_MERGE_DISTANCE, 32'hABCD_1234);
    reg_expect(0, REG_MERGE_DISTANCE, 32'h0000_FFFF, 32'h0000_1234, "merge distance bits 15:0");
    reg_write(0, REG_POSE_BASE + 8'h19, 32'h0000_FF80);
    reg_expect(0, REG_POSE_BASE + 8'h19, 32'hFFFF_FFFF, 32'hFFFF_FF80, "pose read sign-extended");
    reg_write(0, REG_POSE_BASE + 8'h34, 32'h0000_1234);
    reg_expect(0, REG_POSE_BASE + 8'h34, 32'hFFFF_FFFF, 32'h0000_1234, "pose written");
    reg_write(3, REG_THRESHOLD, THRESHOLD_DEFAULT);
    reg_write(0, REG_MERGE_COS, 32'(MERGE_COS_DEFAULT));
    reg_write(0, REG_MERGE_DISTANCE, 32'(MERGE_DISTANCE_DEFAULT));
    reg_write(0, REG_POSE_BASE + 8'h19, 32'h0);
    reg_write(0, REG_POSE_BASE + 8'h34, 32'd32767);

    // A packet whose status is already set passes untouched
    ring_lock_take();
    ring_received.delete();
    ring_send({3'd1, RING_OP_WRITE, RING_STATUS_DONE, 1'b0, REG_THRESHOLD, 32'h0000_7777});
    // Packets to nodes that do not exist
    ring_send(ring_packet(5, RING_OP_WRITE, REG_THRESHOLD, 32'h0000_7777));
    ring_send(ring_packet(7, RING_OP_READ, REG_ID, 32'h0));
    ring_send(ring_packet(2, RING_OP_NONE, REG_THRESHOLD, 32'h0000_7777));
    waited = 0;
    while (ring_received.size() < 4 && waited < 64) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_lock = 1'b0;
    if (ring_received.size() != 4)
      fail($sformatf("%0d of 4 passing packets came back", ring_received.size()));
    if (ring_received[0] != {3'd1, RING_OP_WRITE, RING_STATUS_DONE, 1'b0, REG_THRESHOLD, 32'h0000_7777} ||
        ring_received[1] != ring_packet(5, RING_OP_WRITE, REG_THRESHOLD, 32'h0000_7777) ||
        ring_received[2] != ring_packet(7, RING_OP_READ, REG_ID, 32'h0) ||
        ring_received[3][47:43] != {3'd2, RING_OP_NONE} || ring_received[3][39:0] != {REG_THRESHOLD, 32'h0000_7777})
      fail($sformatf("passing packets came back changed: %h %h %h %h", ring_received[0], ring_received[1],
                     ring_received[2], ring_received[3]));
    pass_check("packets with a status set, to absent nodes or without operation pass unchanged");

    // Bursts longer than a packet: bytes 9 to 14 look like a write to one
    // node, but only a byte after an idle cycle starts a packet
    for (int node = 0; node < 5; node++) begin
      logic [47:0] inner;
      logic [7:0] address;
      logic [31:0] default_value;
      byte unsigned sent [$];
      byte unsigned lead_bytes [8] = '{8'hC0, REG_THRESHOLD, 8'h00, 8'h00, 8'h24, 8'h68, 8'h00, 8'h00};
      address = node == 0 ? REG_MERGE_DISTANCE : REG_THRESHOLD;
      default_value = node == 0 ? 32'(MERGE_DISTANCE_DEFAULT) : THRESHOLD_DEFAULT;
      inner = ring_packet(node, RING_OP_WRITE, address, 32'h0000_1357);
      // Lead packet to absent node 6, then two filler bytes
      foreach (lead_bytes[index])
        sent.push_back(lead_bytes[index]);
      for (int index = 0; index < RING_PACKET_BYTES; index++)
        sent.push_back(inner[47 - 8 * index -: 8]);
      ring_lock_take();
      long_burst.delete();
      long_burst_expected = 1'b1;
      foreach (sent[index]) begin
        @(posedge clk_ring);
        #1;
        ring_in_valid = 1'b1;
        ring_in_data = sent[index];
      end
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      waited = 0;
      while (long_burst.size() == 0 && waited < 64) begin
        @(posedge clk_ring);
        waited++;
      end
      long_burst_expected = 1'b0;
      ring_lock = 1'b0;
      if (long_burst != sent)
        fail($sformatf("a %0d-byte burst came back as %0d bytes or changed", sent.size(), long_burst.size()));
      pass_check($sformatf("a 14-byte burst with a packet to node %0d inside passed every node unchanged", node));
      reg_expect(node, address, 32'hFFFF_FFFF, default_value, "packet inside a long burst not taken");
    end
    reg_expect(1, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, "packet with a status set not taken");
    reg_expect(2, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, "packet without operation not taken");

    // Read request and fetch back to back: in progress, or done with the value
    ring_lock_take();
    ring_received.delete();
    ring_send(ring_packet(0, RING_OP_READ, REG_ID, 32'h0));
    ring_send(ring_packet(0, RING_OP_FETCH, REG_ID, 32'h0));
    waited = 0;
    while (ring_received.size() < 2 && waited < 64) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_lock = 1'b0;
    if (ring_received.size() != 2)
      fail("read request and fetch did not both come back");
    first = ring_received[0];
    second = ring_received[1];
    if (first[42:41] != RING_STATUS_DONE)
      fail($sformatf("read request returned status %0d", first[42:41]));
    if (!(second[42:41] == RING_STATUS_BUSY || (second[42:41] == RING_STATUS_DONE && second[31:0] == TOP_ID)))
      fail($sformatf("fetch right after a read request returned status %0d data 0x%08h", second[42:41],
                     second[31:0]));
    pass_check($sformatf("fetch right after a read request returned status %0d", second[42:41]));

    // Two writes back to back: the second meets the first one's open handshake and is refused as busy
    ring_lock_take();
    ring_received.delete();
    ring_send(ring_packet(2, RING_OP_WRITE, REG_THRESHOLD, 32'h0000_1111));
    ring_send(ring_packet(2, RING_OP_WRITE, REG_THRESHOLD, 32'h0000_2222));
    waited = 0;
    while (ring_received.size() < 2 && waited < 64) begin
      @(posedge clk_ring);
      waited++;
    end
    ring_lock = 1'b0;
    if (ring_received.size() != 2)
      fail("back-to-back writes did not both come back");
    first = ring_received[0];
    second = ring_received[1];
    if (first[42:41] != RING_STATUS_DONE || second[42:41] != RING_STATUS_BUSY)
      fail($sformatf("back-to-back writes returned status %0d and %0d, expected 1 and 3", first[42:41],
                     second[42:41]));
    reg_expect(2, REG_THRESHOLD, 32'hFFFF_FFFF, 32'h1111, "back-to-back writes, second refused as busy");
    reg_write(2, REG_THRESHOLD, THRESHOLD_DEFAULT);

    // Frame 1 starts its frame work during a twelve-write pose update
    release_all(1);
    for (int head = 0; head < 4; head++)
      wait_lasts(head, 2);
    apply_group(0);
    while (beat_in_frame == 0 && frames_received == 0)
      @(posedge clk_core);
    $display("note %s: first plane beat of frame 1 at cycle %0d, between the pose writes", test_name, cycle);
    apply_group(1);
    wait_planes(1);
    pass_check("frame 1 used the old pose whole");

    // Commit pending: shadow writes refused, immediate registers taken
    pose_first = group_value(0, 0, REG_POSE_BASE + 8'h20);
    reg_write(0, REG_COMMIT, 32'h1);
    reg_expect(0, REG_STATUS, 32'h2, 32'h2, "top commit pending");
    write_expect_status(0, REG_POSE_BASE + 8'h20, 32'h0000_1111, int'(RING_STATUS_BUSY), "pose write while commit pending");
    write_expect_status(0, REG_MERGE_DISTANCE, 32'h77, int'(RING_STATUS_BUSY), "merge write while commit pending");
    write_expect_status(0, REG_HEAD_ENABLE, 32'hF, int'(RING_STATUS_DONE), "head enable while commit pending");
    write_expect_status(0, REG_STATUS, 32'h0, int'(RING_STATUS_DONE), "status while commit pending");
    reg_expect(0, REG_POSE_BASE + 8'h20, 32'hFFFF_FFFF, {{16{pose_first[15]}}, pose_first[15:0]},
               "refused pose write not applied");
    threshold_new = group_value(2, 1, REG_THRESHOLD);
    apply_group(2);
    reg_write(1, REG_COMMIT, 32'h1);
    write_expect_status(1, REG_THRESHOLD, 32'h3333, int'(RING_STATUS_BUSY), "threshold write while commit pending");
    reg_expect(1, REG_STATUS, 32'h2, 32'h2, "partition commit pending");
    reg_expect(1, REG_THRESHOLD, 32'hFFFF_FFFF, threshold_new, "refused threshold write not applied");

    // Frame 2 takes both commits at its boundaries
    release_all(1);
    wait_all_fed();
    reg_expect(1, REG_STATUS, 32'h2, 32'h0, "partition commit taken at the last pair");
    wait_planes(2);
    reg_expect(0, REG_STATUS, 32'hFFFF_0002, 32'h0002_0000, "top commit taken at the frame start");

    // Core reset alone with settings loaded
    clear_of_core_edge();
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 3000.0);
      begin
        #300;
        write_expect_status(0, REG_MERGE_DISTANCE, 32'h55, int'(RING_STATUS_IN_RESET), "top write in core reset");
        transfer_expect_status(1, RING_OP_READ, int'(RING_STATUS_IN_RESET), "read request in core reset");
      end
    join
    repeat (4) @(posedge clk_ring);
    reg_expect(1, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, "threshold back to default");
    reg_expect(0, REG_POSE_BASE + 8'h20, 32'hFFFF_FFFF, 32'd32767, "pose back to default");
    reg_expect(0, REG_POSE_BASE + 8'h29, 32'hFFFF_FFFF, 32'd0, "pose back to default");
    reg_expect(0, REG_MERGE_DISTANCE, 32'hFFFF_FFFF, 32'(MERGE_DISTANCE_DEFAULT), "merge distance default");
    for (int node = 0; node < 5; node++)
      reg_expect(node, REG_STATUS, 32'hFFFF_FFFF, 32'h1, "core reset bit set, nothing pending");
    reg_expect(3, REG_STATUS, 32'h1, 32'h1, "core reset bit stays set");
    reg_write(3, REG_STATUS, 32'h1);
    reg_expect(3, REG_STATUS, 32'h1, 32'h0, "core reset bit cleared");

    // Frame 3 is dropped, frame 4 uses the defaults again, as the new
    // thresholds are not committed
    apply_group(3);
    release_all(2);
    wait_all_fed();
    wait_planes(3);
    check_all_planes();
  endtask

  // Silent, disabled and enabled heads

  task automatic run_heads();
    watchdog_cycles = 360000;
    power_on();
    release_sync_frames();

    // Head 3 stays silent until it is disabled
    for (int head = 0; head < 3; head++)
      release_frames(head, 1);
    for (int head = 0; head < 3; head++)
      wait_fed(head);
    wait_cycles(2000);
    expect_no_planes(0, "while head 3 was enabled and silent");
    reg_write(0, REG_HEAD_ENABLE, 32'h7);
    reg_expect(0, REG_HEAD_ENABLE, 32'hFFFF_FFFF, 32'h7, "head 3 disabled");
    wait_planes(1);

    // Frame 2: head 2 is disabled once collected while head 0 holds its last pair
    release_to_last(0);
    for (int head = 1; head < 4; head++)
      release_frames(head, 1);
    for (int head = 1; head < 4; head++)
      wait_fed(head);
    wait_cycles(1000);
    expect_no_planes(1, "before head 0 ended frame 2");
    reg_write(0, REG_HEAD_ENABLE, 32'h3);
    release_frames(0, 1);
    wait_fed(0);
    wait_planes(2);

    // Heads 2 and 3 come back: their next frame is discarded, then frames
    // line up by number. They end frame 3 before heads 0 and 1, so that the
    // case fixes which trailer the top sees first.
    reg_write(0, REG_HEAD_ENABLE, 32'hF);
    for (int head = 2; head < 4; head++)
      release_frames(head, 1);
    for (int head = 2; head < 4; head++)
      wait_fed(head);
    for (int head = 0; head < 4; head++)
      release_frames(head, head < 2 ? 2 : 1);
    wait_all_fed();
    wait_planes(3);

    // Rounds of unequal frame numbers: the stale regions are dropped and each
    // round gives one plane frame
    release_rest();
    wait_all_fed(240000);
    wait_planes(case_frames());
    check_all_planes();
  endtask

  // A head enabled again while the heads run in phase

  task automatic wait_until_cycle(input longint target);
    while (cycle < target)
      @(posedge clk_core);
  endtask

  task automatic run_head_reenable();
    // One frame period, a little over the ready bound, so that a head that
    // meets the bound is always ready before its next frame
    longint frame_period = 41000;
    longint first_frame;
    watchdog_cycles = 200000;
    limit_ready = 1'b1;
    power_on();
    release_sync_frames();
    apply_group(0);

    // Frame 9 with head 2 disabled: head 2 is enabled again after its
    // trailer has been discarded and before head 3 ends the frame
    first_frame = cycle;
    for (int head = 0; head < 3; head++)
      release_frames(head, 1);
    release_to_last(3);
    for (int head = 0; head < 3; head++)
      wait_fed(head);
    apply_group(1);
    release_frames(3, 1);
    wait_cycles(1000);
    expect_no_planes(0, "with head 2 enabled and not yet collected");

    // Frames 10 and 11 start together on every head, one period apart
    for (int frame = 1; frame <= 2; frame++) begin
      wait_until_cycle(first_frame + frame * frame_period);
      release_all(1);
    end
    wait_all_fed(3 * frame_period);
    wait_planes(3);

    // Frame 12 on heads 0 and 1: head 1 is disabled and enabled again, and
    // its trailer ends the discard while only head 0 is collecting. Head 0's
    // trailer is out when its ready rises, so the plane frame is due within
    // the frame work's 20,000 cycles.
    apply_group(2);
    for (int head = 0; head < 2; head++)
      release_frames(head, 1);
    wait_fed(1);
    wait_fed(0);
    wait_planes(case_frames(), 20000);
    report_ready_waits();
    check_all_planes();
    check_ready_bound();
  endtask

  // Stalled plane stream and gaps in the head streams

  task automatic run_backpressure();
    watchdog_cycles = 200000;
    power_on();
    release_sync_frames();
    for (int head = 0; head < 4; head++)
      gap_percent[head] = 20;
    ready_mode = 2;

    // Frame 2 is voted while frame 1's planes wait
    release_all(1);
    while (!pl_tvalid)
      @(posedge clk_core);
    release_all(1);
    wait_all_fed();
    wait_cycles(3000);
    expect_no_planes(0, "while pl_tready was low");
    pass_check("plane beat held through a long stall while the heads voted the next frame");
    ready_mode = 1;
    ready_percent = 50;
    wait_planes(2);

    check_all_planes();
  endtask

  // Scenes of the review cases

  task automatic run_scenes();
    watchdog_cycles = 120000;
    power_on();
    release_rest();
    wait_all_fed();
    wait_planes(case_frames());
    check_all_planes();
  endtask

  // A count that reaches 2^32 - 1 on every head. The case sends about
  // 8.5 million pairs a head, about 220 s of simulation, so this run is not
  // among the sign-off bench runs.

  task automatic run_count_saturation();
    watchdog_cycles = 9000000;
    power_on();
    release_sync_frames();
    release_all(1);
    wait_all_fed(8800000);
    wait_planes(case_frames());
    $display("note %s: the last pair of the frame taken at core cycle %0d", test_name, last_accept_cycle[0]);
    check_all_planes();
  endtask

  // Pass-through pipe alone

  task automatic run_pass_through();
    longint start;
    watchdog_cycles = 40000;
    power_on();
    start = pt_checked;
    while (pt_checked < start + 2000)
      @(posedge clk_pt);
    // Core and ring resets leave the pipe exact
    pulse_resets(1'b1, 1'b1, 1'b0);
    repeat (200) @(posedge clk_pt);
    pulse_resets(1'b0, 1'b0, 1'b1);
    repeat (300) @(posedge clk_pt);
    #(pt_period * real'($urandom_range(99)) / 100.0);
    pulse_resets(1'b0, 1'b0, 1'b1, , , 200.0);
    repeat (1000) @(posedge clk_pt);
    pass_check($sformatf("pt_out followed pt_in by three edges over %0d edges", pt_checked));
  endtask


  initial begin
    longint limit;
    if ($value$plusargs("watchdog=%d", limit))
      watchdog_cycles = limit;
    while (cycle < watchdog_cycles)
      @(posedge clk_core);
    fail($sformatf("watchdog: the run did not finish in %0d core cycles", watchdog_cycles));
  end

  // Read request cut by a core reset

  // A read of STATUS meets a core reset at each phase of its transfer. The
  // node's read data first hold ID, so a dropped request shows as ID.
  task automatic check_read_reset();
    int nodes [2] = '{0, 4};
    int steps = 24;
    real step_ns = 25.0;
    int answered_before = 0;
    int answered_after = 0;
    int skipped = 0;
    int status;
    int tries;
    int node;
    bit returned;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] id;
    real start_ns;
    void'($value$plusargs("read_reset_steps=%d", steps));
    for (int index = 0; index < $size(nodes); index++) begin
      node = nodes[index];
      id = node == 0 ? TOP_ID : HEAD_ID;
      for (int step = 0; step < steps; step++) begin
        // Setup: STATUS with core_reset clear, then ID in the read data
        reg_write(node, REG_STATUS, 32'h1);
        reg_read(node, REG_STATUS, earlier);
        if (earlier[0])
          fail($sformatf("node %0d STATUS reads 0x%08h after its bit 0 was cleared", node, earlier));
        reg_expect(node, REG_ID, 32'hFFFF_FFFF, id, "read data hold ID");

        // Read request of STATUS with the core reset starting later at each step
        start_ns = 2.0 * ring_period * node + step_ns * step;
        fork
          ring_transfer(node, RING_OP_READ, REG_STATUS, 32'h0, status, value, returned);
          begin
            @(posedge clk_ring);
            #(start_ns);
            pulse_resets(1'b1, 1'b0, 1'b0);
          end
        join
        if (status != int'(RING_STATUS_DONE)) begin
          skipped++;
          continue;
        end

        // Fetch until the answer is in
        tries = 0;
        do begin
          ring_transfer(node, RING_OP_FETCH, REG_STATUS, 32'h0, status, value, returned);
          tries++;
        end while (status inside {int'(RING_STATUS_IN_RESET), int'(RING_STATUS_BUSY)} && tries < 20);
        if (status != int'(RING_STATUS_DONE))
          fail($sformatf("node %0d read of STATUS with a core reset %0.1f ns into the transfer: fetch returned status %0d after %0d tries",
                         node, start_ns, status, tries));
        if (value == earlier)
          answered_before++;
        else if (value == 32'h1)
          answered_after++;
        else
          fail($sformatf("node %0d read of STATUS with a core reset %0.1f ns into the transfer returned 0x%08h%s, not 0x%08h before the reset or 0x00000001 after it",
                         node, start_ns, value, value == id ? " (ID)" : "", earlier));
        $display("note read_reset node %0d at %0.1f ns: 0x%08h", node, start_ns, value);
      end
    end

    // Answers from both sides of the reset show that the steps span the handshake
    if (answered_before == 0 || answered_after == 0)
      fail($sformatf("reads cut by a core reset were answered %0d times before it and %0d after it, so the steps miss the handshake",
                     answered_before, answered_after));
    pass_check($sformatf("%0d reads of STATUS met a core reset: %0d answered before it, %0d after it, %0d refused in reset",
                         steps * $size(nodes), answered_before, answered_after, skipped));
  endtask

  // Core reset around the last node's header decision

  // Packets to node 4 meet a core reset at phases around the ring cycle in
  // which the node decides their status. Node 4 is the last on the ring, so
  // its status bits go straight to ring_out_data, where the output timing
  // monitor sees any change between ring edges.
  localparam int LAST_NODE = 4;
  localparam real CORE_RESET_RING_NS = 1500.0;
  localparam logic [31:0] FETCH_FILLER = 32'hC3C3_3C3C;

  typedef enum int {VIEW_READY, VIEW_IN_RESET, VIEW_EITHER} node_view_t;

  // The node's status is decided on its synchronized copy of the core reset,
  // two ring edges behind the pin (plus a ring cycle for a synchronizer that
  // resolves late), and a released core reset passes the core's synchronizer
  // first. A status decided no later than the pin's fall must still be done.
  function automatic node_view_t node_view(input realtime decided_ns, input realtime fall_ns,
                                           input realtime rise_ns);
    if (decided_ns <= fall_ns)
      return VIEW_READY;
    if (decided_ns > fall_ns + 3.0 * ring_period && decided_ns < rise_ns)
      return VIEW_IN_RESET;
    if (decided_ns > rise_ns + 3.0 * ring_period + 3.0 * core_period)
      return VIEW_READY;
    return VIEW_EITHER;
  endfunction

  task automatic check_core_reset_ring();
    real offsets [11] = '{-160.0, -110.0, -75.0, -50.0, -25.0, 0.0, 12.5, 25.0, 37.5, 49.0, 75.0};
    string operation_names [3] = '{"write", "read request", "fetch"};
    logic [1:0] operations [3] = '{RING_OP_WRITE, RING_OP_READ, RING_OP_FETCH};
    int refused = 0;
    int taken = 0;
    int answered_before = 0;
    int answered_after = 0;
    int status;
    int tries;
    bit returned;
    bit answered;
    logic [31:0] pattern;
    logic [31:0] value;
    realtime send_edge;
    realtime decided;
    realtime fall;
    realtime rise;
    real phase;
    string what;
    string marker;
    node_view_t view;

    for (int index = 0; index < $size(operations); index++)
      foreach (offsets[step]) begin
        pattern = 32'h5A00_0000 | 32'(16 * index + step);
        what = $sformatf("core_reset_ring %s to node %0d, core reset %0.1f ns into its decision cycle",
                         operation_names[index], LAST_NODE, offsets[step]);

        // Setup: THRESHOLD holds the pattern, the read data hold the pattern
        // for a fetch and ID otherwise
        reg_write(LAST_NODE, REG_THRESHOLD, pattern);
        if (operations[index] == RING_OP_FETCH)
          reg_expect(LAST_NODE, REG_THRESHOLD, 32'hFFFF_FFFF, pattern, "read data hold the pattern");
        else
          reg_expect(LAST_NODE, REG_ID, 32'hFFFF_FFFF, HEAD_ID, "read data hold ID");

        // The packet leaves at the next ring edge and node 4 decides its
        // status ten ring cycles later
        @(posedge clk_ring);
        send_edge = $realtime + ring_period;
        fork
          begin
            #(send_edge + 10.0 * ring_period + offsets[step] - $realtime);
            pulse_resets(1'b1, 1'b0, 1'b0, CORE_RESET_RING_NS);
          end
        join_none
        ring_transfer(LAST_NODE, operations[index], REG_THRESHOLD,
                      operations[index] == RING_OP_FETCH ? FETCH_FILLER : pattern ^ 32'hFFFF_0000,
                      status, value, returned);
        decided = response_ns;
        if (decided != send_edge + 11.0 * ring_period)
          fail($sformatf("%s: status taken at %0t, not eleven ring cycles after the send at %0t", what,
                         decided, send_edge));
        while (reset_fall_ns[0] < send_edge)
          @(posedge clk_ring);
        fall = reset_fall_ns[0];
        rise = fall + CORE_RESET_RING_NS;
        phase = fall - (decided - ring_period);
        view = node_view(decided, fall, rise);
        if (view == VIEW_IN_RESET ? status != int'(RING_STATUS_IN_RESET) :
            view == VIEW_READY ? status != int'(RING_STATUS_DONE) :
            !(status inside {int'(RING_STATUS_DONE), int'(RING_STATUS_IN_RESET)}))
          fail($sformatf("%s (pin fell at %0.3f ns): returned status %0d", what, phase, status));
        if (status == int'(RING_STATUS_IN_RESET))
          refused++;
        else
          taken++;

        // A fetch answered done carries the read data, a refused one its own bytes
        if (operations[index] == RING_OP_FETCH) begin
          if (status == int'(RING_STATUS_DONE) && value == FETCH_FILLER)
            fail($sformatf("%s: fetch answered done returned its own filler bytes, not the read data 0x%08h", what,
                           pattern));
          if (status == int'(RING_STATUS_DONE) && value != pattern)
            fail($sformatf("%s: fetch answered done returned 0x%08h, not the read data 0x%08h", what, value,
                           pattern));
          if (status == int'(RING_STATUS_IN_RESET) && value != FETCH_FILLER)
            fail($sformatf("%s: fetch refused in reset returned data 0x%08h, not its own bytes", what, value));
        end

        // A taken read request is answered with the value before or after the reset
        if (operations[index] == RING_OP_READ && status == int'(RING_STATUS_DONE)) begin
          tries = 0;
          answered = 1'b0;
          while (!answered && tries < 20) begin
            ring_transfer(LAST_NODE, RING_OP_FETCH, REG_THRESHOLD, FETCH_FILLER, status, value, returned);
            tries++;
            view = node_view(response_ns, fall, rise);
            if (view == VIEW_IN_RESET && status != int'(RING_STATUS_IN_RESET))
              fail($sformatf("%s: fetch decided in core reset returned status %0d", what, status));
            if (view == VIEW_READY && status == int'(RING_STATUS_IN_RESET))
              fail($sformatf("%s: fetch decided out of core reset returned status 2", what));
            answered = status == int'(RING_STATUS_DONE);
          end
          if (!answered)
            fail($sformatf("%s: read request not answered after %0d fetches", what, tries));
          if (value == pattern)
            answered_before++;
          else if (value == THRESHOLD_DEFAULT)
            answered_after++;
          else begin
            marker = "";
            if (value == HEAD_ID)
              marker = " (ID)";
            else if (value == FETCH_FILLER)
              marker = " (filler bytes)";
            fail($sformatf("%s: read request answered 0x%08h%s, not 0x%08h before the reset or 0x%08h after it",
                           what, value, marker, pattern, THRESHOLD_DEFAULT));
          end
        end
        $display("note %s: pin fell at %0.3f ns, status %0d, data 0x%08h", what, phase, status, value);

        // A write cut by the reset never lands after it
        wait (rst_core_n);
        repeat (4) @(posedge clk_ring);
        if (operations[index] == RING_OP_WRITE) begin
          reg_expect(LAST_NODE, REG_THRESHOLD, 32'hFFFF_FFFF, THRESHOLD_DEFAULT, $sformatf("%s: THRESHOLD default", what));
          reg_expect(LAST_NODE, REG_STATUS, 32'h1, 32'h1, $sformatf("%s: core reset seen", what));
        end
      end

    // Both answers show that the phases span the decision
    if (refused == 0 || taken == 0)
      fail($sformatf("core_reset_ring: %0d packets refused in reset and %0d taken, so the phases miss the decision",
                     refused, taken));
    pass_check($sformatf("%0d packets to node %0d met a core reset around its decision: %0d refused in reset, %0d taken, read requests answered %0d before it and %0d after it",
                         refused + taken, LAST_NODE, refused, taken, answered_before, answered_after));
  endtask

  // Further tests after the main one, named by +also as a comma-separated list
  string also_names [$];

  function automatic bit also_known(input string name);
    return name inside {"revision", "read_reset", "core_reset_ring"};
  endfunction

  function automatic void split_also(input string list);
    int first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        also_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  task automatic run_also();
    foreach (also_names[index])
      case (also_names[index])
        "revision": begin
          watchdog_cycles = cycle + 40000;
          check_revision();
        end
        "read_reset": begin
          watchdog_cycles = cycle + 200000;
          check_read_reset();
        end
        "core_reset_ring": begin
          watchdog_cycles = cycle + 150000;
          check_core_reset_ring();
        end
        default: fail($sformatf("unknown second test %s", also_names[index]));
      endcase
  endtask

  initial begin
    #1;
    if ($value$plusargs("also=%s", also_name)) begin
      split_also(also_name);
      foreach (also_names[index])
        if (!also_known(also_names[index]))
          fail($sformatf("unknown second test %s", also_names[index]));
    end
    load_case();
    case (test_name)
      "workload": run_workload();
      "frame_end": run_frame_end();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "ring": run_ring();
      "heads": run_heads();
      "head_reenable": run_head_reenable();
      "count_saturation": run_count_saturation();
      "backpressure": run_backpressure();
      "scenes": run_scenes();
      "pass_through": run_pass_through();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (also_name != "")
      run_also();
    finish_pass();
  end

endmodule
