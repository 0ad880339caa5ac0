// Peak collection and frame start. Each partition's records go through a
// one-entry buffer into its 64-entry region of the peak list, in arrival
// order. A trailer marks the region collected, and the frame work starts once
// every enabled head is collected with one frame number, older regions being
// discarded first. A head still discarding after its enable does not hold the
// start back. The frame work's own reads of the list take priority over the
// heads' writes.
module erne_top_peak_collect
  import erne_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0][63:0]     pk_data,
  input  logic [3:0]           pk_valid,
  input  logic [3:0]           pk_last,
  output logic [3:0]           pk_ready,

  input  logic [3:0]           head_enable,

  output logic                 frame_start,
  output logic                 frame_active,
  output logic [3:0]           frame_heads,
  output logic [3:0]           frame_number,
  output logic [3:0][6:0]      region_count,
  input  logic                 frame_done,

  input  logic                 read_enable,
  input  logic [7:0]           read_address,
  output logic [63:0]          read_data,
  input  logic [3:0]           region_done
);

  logic [63:0]           buffer_data [4];
  logic [3:0]            buffer_full;
  logic [3:0]            discard;
  logic [3:0]            trailer_pending;
  logic [3:0][3:0]       trailer_frame;
  logic [3:0]            collected;
  logic [3:0][3:0]       collected_frame;
  logic [3:0]            in_use;
  logic [3:0][6:0]       write_count;

  logic [3:0]            accept;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0]            request;
  logic [3:0]            grant;
  logic [1:0]            grant_head;
  logic                  write_enable;
  logic [1:0]            round_robin;
  logic                  read_pending;
  logic [63:0]           list_read_data;

  logic [3:0]            taking_part;
  logic                  collecting;
  logic                  all_collected;
  logic                  frames_equal;
  logic [3:0]            older;
  logic [3:0]            region_drop;

  // Handshake
  assign accept = pk_valid & pk_ready;
  assign push = accept & ~pk_last & head_enable & ~discard;
  assign request = buffer_full;
  assign pop = grant;

  // Round-robin write arbiter, idle while the frame work reads
  always_comb begin
    grant = 4'd0;
    grant_head = 2'd0;
    if (!read_enable) begin
      for (int step = 3; step >= 0; step--) begin
        if (request[2'(round_robin + 2'(step))]) begin
          grant_head = 2'(round_robin + 2'(step));
        end
      end
      grant[grant_head] = request[grant_head];
    end
  end

  assign write_enable = |grant && write_count[grant_head] < 7'(MAX_PEAKS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (|grant) begin
      round_robin <= grant_head + 2'd1;
    end
  end

  function automatic logic [3:0] frame_distance(input logic [3:0] later, input logic [3:0] earlier);
    return later - earlier;
  endfunction

  // Frame start: every enabled head collected or discarding, frame numbers compared
  assign taking_part = collected & head_enable;
  assign collecting = (head_enable & ~discard) != 4'd0;

  always_comb begin
    all_collected = taking_part != 4'd0 && ((collected | discard) & head_enable) == head_enable && !frame_active;
    frames_equal = 1'b1;
    older = 4'd0;
    for (int head = 0; head < 4; head++) begin
      for (int other = 0; other < 4; other++) begin
        if (taking_part[head] && taking_part[other]) begin
          if (collected_frame[head] != collected_frame[other]) begin
            frames_equal = 1'b0;
          end
          if (frame_distance(collected_frame[other], collected_frame[head]) != 4'd0 && frame_distance(collected_frame[other], collected_frame[head]) < 4'd8) begin
            older[head] = 1'b1;
          end
        end
      end
    end
  end

  // Numbers exactly eight apart leave no head older than another. All
  // regions are dropped then, so the top never waits for ever.
  always_comb begin
    frame_start = all_collected && frames_equal;
    region_drop = 4'd0;
    if (all_collected && !frames_equal) begin
      region_drop = (older != 4'd0) ? older : head_enable;
    end
  end

  // Heads taking part and their frame number, valid with frame_start
  always_comb begin
    frame_heads = taking_part;
    frame_number = collected_frame[0];
    for (int head = 3; head >= 0; head--) begin
      if (taking_part[head]) begin
        frame_number = collected_frame[head];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (frame_done) begin
      frame_active <= 1'b0;
    end
  end

  assign region_count = write_count;

  // Per-head state
  for (genvar head = 0; head < 4; head++) begin : g_head
    logic       discard_next;
    logic       full_next;
    logic       trailer_pending_next;
    logic       collected_next;
    logic       in_use_next;

    always_comb begin
      discard_next = discard[head];
      if (!head_enable[head]) begin
        discard_next = 1'b1;
      end else if (accept[head] && pk_last[head]) begin
        discard_next = 1'b0;
      end

      full_next = push[head] || (buffer_full[head] && !pop[head]);
      trailer_pending_next = trailer_pending[head];
      collected_next = collected[head];
      in_use_next = in_use[head];

      // The trailer that ends a discard collects an empty region, unless no
      // other enabled head is collecting. Then it only ends the discard, so
      // that a frame work never starts on discarded regions alone. A
      // discarding head's own bit is clear in collecting.
      if (accept[head] && pk_last[head] && head_enable[head] && (!discard[head] || collecting)) begin
        trailer_pending_next = 1'b1;
      end else if (trailer_pending[head] && !buffer_full[head]) begin
        trailer_pending_next = 1'b0;
        collected_next = 1'b1;
      end
      if (frame_start || region_drop[head]) begin
        collected_next = 1'b0;
      end
      if (frame_start && head_enable[head] && write_count[head] != 7'd0) begin
        in_use_next = 1'b1;
      end else if (region_done[head]) begin
        in_use_next = 1'b0;
      end
      if (!head_enable[head]) begin
        full_next = 1'b0;
        trailer_pending_next = 1'b0;
        collected_next = 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discard[head] <= 1'b0;
        buffer_full[head] <= 1'b0;
        trailer_pending[head] <= 1'b0;
        trailer_frame[head] <= 4'd0;
        collected[head] <= 1'b0;
        collected_frame[head] <= 4'd0;
        in_use[head] <= 1'b0;
        write_count[head] <= 7'd0;
        pk_ready[head] <= 1'b0;
      end else begin
        discard[head] <= discard_next;
        buffer_full[head] <= full_next;
        trailer_pending[head] <= trailer_pending_next;
        collected[head] <= collected_next;
        in_use[head] <= in_use_next;

        if (accept[head] && pk_last[head]) begin
          trailer_frame[head] <= pk_data[head][3:0];
        end
        if (trailer_pending[head] && !trailer_pending_next && collected_next) begin
          collected_frame[head] <= trailer_frame[head];
        end

        if (!head_enable[head] || region_drop[head] || (frame_start && head_enable[head])) begin
          write_count[head] <= 7'd0;
        end else if (pop[head] && write_count[head] < 7'(MAX_PEAKS)) begin
          write_count[head] <= write_count[head] + 7'd1;
        end

        // Ready is a register, so it looks at the state after this edge
        if (discard_next) begin
          pk_ready[head] <= 1'b1;
        end else begin
          pk_ready[head] <= !collected_next && !trailer_pending_next && !in_use_next && !full_next;
        end
      end
    end

    // Record buffer
    logic        buffer_clk;
    logic [63:0] buffer_q;

    erne_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (push[head]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_q <= 64'd0;
      end else begin
        buffer_q <= pk_data[head];
      end
    end

    assign buffer_data[head] = buffer_q;
  end

  // Peak list
  erne_sram_1p_256x64 u_peak_list (
    .clk        (clk),
    .enable     (read_enable || write_enable),
    .write      (!read_enable),
    .address    (read_enable ? read_address : {grant_head, write_count[grant_head][5:0]}),
    .write_data (buffer_data[grant_head]),
    .read_data  (list_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data <= 64'd0;
    end else begin
      read_pending <= read_enable;
      if (read_pending) begin
        read_data <= list_read_data;
      end
    end
  end

endmodule
