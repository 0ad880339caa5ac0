// Partition peak engine
//
// On start we walk every cell of the four banks, decide peaks by the 3 x 3 x 3
// window rule, and pause the walk to re-read the window of each of the first
// 64 peaks for its centroid. Records leave in visiting order, then the
// trailer, then every bank word is cleared. init_clear runs the clear alone.
module erne_peak_engine (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic init_clear,
  input  logic [3:0] frame_number,
  input  logic [31:0] threshold,
  output logic [3:0] rd_en,
  output logic [35:0] rd_word,
  input  logic [127:0] rd_data,
  output logic clear_en,
  output logic [8:0] clear_word,
  output logic [63:0] pk_data,
  output logic pk_valid,
  output logic pk_last,
  input  logic pk_ready,
  output logic done,
  output logic [7:0] peaks_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    TRAILER,
    CLEAR
  } state_t;

  state_t state;

  // Clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = (state != IDLE) || start || init_clear || done;

  erne_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Read sequencer
  logic walk_start;
  logic walk_hold;
  logic refine_start;
  logic walk_busy;
  logic refine_reading;
  logic [25:0] issue_tag;
  logic [1:0] peak_face;
  logic peak_half;
  logic [2:0] peak_column;
  logic [2:0] peak_row;
  logic [3:0] peak_bin;
  logic pending;
  logic [3:0] pending_bin;
  logic [1:0] pending_face;
  logic pending_half;
  logic [2:0] pending_column;
  logic [2:0] pending_row;

  erne_peak_walk u_walk (
    .clk(gated_clk),
    .rst_n(rst_n),
    .walk_start(walk_start),
    .walk_hold(walk_hold),
    .refine_start(refine_start),
    .refine_bin(pending_bin),
    .refine_face(pending_face),
    .refine_half(pending_half),
    .refine_column(pending_column),
    .refine_row(pending_row),
    .walk_busy(walk_busy),
    .refine_reading(refine_reading),
    .rd_en(rd_en),
    .rd_word(rd_word),
    .slot_valid(issue_tag[0]),
    .slot_refine(issue_tag[1]),
    .row_start(issue_tag[2]),
    .line_start(issue_tag[3]),
    .decide(issue_tag[4]),
    .cell_exists(issue_tag[6:5]),
    .cell_center(issue_tag[8:7]),
    .cell_bank(issue_tag[12:9]),
    .cell_lower(issue_tag[18:13]),
    .step_column(issue_tag[20:19]),
    .step_row(issue_tag[22:21]),
    .step_bin(issue_tag[24:23]),
    .refine_last(issue_tag[25]),
    .peak_face(peak_face),
    .peak_half(peak_half),
    .peak_column(peak_column),
    .peak_row(peak_row),
    .peak_bin(peak_bin)
  );

  // Slot tags follow the two-cycle bank read
  logic [25:0] access_tag;
  logic [25:0] data_tag;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_tag <= '0;
      data_tag <= '0;
    end else begin
      access_tag <= issue_tag;
      data_tag <= access_tag;
    end
  end

  // Read data of the two ports, selected by bank
  logic [63:0] cell_value;

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_comb begin
      case (data_tag[9 + 2 * port +: 2])
        2'd0: cell_value[32 * port +: 32] = rd_data[31:0];
        2'd1: cell_value[32 * port +: 32] = rd_data[63:32];
        2'd2: cell_value[32 * port +: 32] = rd_data[95:64];
        default: cell_value[32 * port +: 32] = rd_data[127:96];
      endcase
    end
  end

  // Peak decision
  logic window_busy;
  logic peak;
  logic [3:0] found_bin;
  logic [1:0] found_face;
  logic found_half;
  logic [2:0] found_column;
  logic [2:0] found_row;

  erne_peak_window u_window (
    .clk(gated_clk),
    .rst_n(rst_n),
    .restart(walk_start),
    .threshold(threshold),
    .slot_valid(data_tag[0] && !data_tag[1]),
    .row_start(data_tag[2]),
    .line_start(data_tag[3]),
    .decide(data_tag[4]),
    .cell_exists(data_tag[6:5]),
    .cell_center(data_tag[8:7]),
    .cell_lower(data_tag[18:13]),
    .cell_value(cell_value),
    .busy(window_busy),
    .peak(peak),
    .peak_bin(found_bin),
    .peak_face(found_face),
    .peak_half(found_half),
    .peak_column(found_column),
    .peak_row(found_row)
  );

  // Centroid
  logic centroid_busy;
  logic record_valid;
  logic record_taken;
  logic [63:0] record;

  erne_peak_centroid u_centroid (
    .clk(gated_clk),
    .rst_n(rst_n),
    .claim(refine_start),
    .cell_valid(data_tag[0] && data_tag[1]),
    .cell_exists(data_tag[5]),
    .cell_value(cell_value[31:0]),
    .step_column(data_tag[20:19]),
    .step_row(data_tag[22:21]),
    .step_bin(data_tag[24:23]),
    .cell_last(data_tag[25]),
    .peak_face(peak_face),
    .peak_half(peak_half),
    .peak_column(peak_column),
    .peak_row(peak_row),
    .peak_bin(peak_bin),
    .record_taken(record_taken),
    .busy(centroid_busy),
    .record_valid(record_valid),
    .record(record)
  );

  // Peak counts and the refinement request
  logic [10:0] peaks_found;
  logic [6:0] peaks_selected;

  assign refine_start = pending && !centroid_busy && !refine_reading;

  // The walk stops on a peak that needs a re-read, and there is one pending
  // request only. Slots issued before the stop can decide the next cell of the
  // line at most, which neighbours the peak and so is never a peak itself.
  assign walk_hold = pending || (peak && peaks_selected != 7'(erne_pkg::MAX_PEAKS));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks_found <= '0;
      peaks_selected <= '0;
      pending <= 1'b0;
      pending_bin <= '0;
      pending_face <= '0;
      pending_half <= 1'b0;
      pending_column <= '0;
      pending_row <= '0;
    end else if (walk_start) begin
      peaks_found <= '0;
      peaks_selected <= '0;
      pending <= 1'b0;
    end else begin
      if (refine_start) begin
        pending <= 1'b0;
      end
      if (peak) begin
        if (peaks_found != 11'h7FF) begin
          peaks_found <= peaks_found + 11'd1;
        end
        if (peaks_selected != 7'(erne_pkg::MAX_PEAKS)) begin
          peaks_selected <= peaks_selected + 7'd1;
          pending <= 1'b1;
          pending_bin <= found_bin;
          pending_face <= found_face;
          pending_half <= found_half;
          pending_column <= found_column;
          pending_row <= found_row;
        end
      end
    end
  end

  // Frame sequence
  logic in_flight;
  logic search_finished;
  logic [3:0] frame;

  assign in_flight = issue_tag[0] || access_tag[0] || data_tag[0] || window_busy;
  assign search_finished = !walk_busy && !refine_reading && !in_flight && !pending && !centroid_busy;
  assign walk_start = (state == IDLE) && start;
  assign record_taken = (state == SEARCH) && record_valid && !pk_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= '0;
      pk_data <= '0;
      pk_valid <= 1'b0;
      pk_last <= 1'b0;
      clear_en <= 1'b0;
      clear_word <= '0;
      done <= 1'b0;
      peaks_dropped <= '0;
    end else begin
      done <= 1'b0;
      if (pk_valid && pk_ready) begin
        pk_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= SEARCH;
            frame <= frame_number;
          end else if (init_clear) begin
            state <= CLEAR;
            clear_en <= 1'b1;
            clear_word <= '0;
          end
        end
        SEARCH: begin
          if (record_taken) begin
            pk_data <= record;
            pk_valid <= 1'b1;
            pk_last <= 1'b0;
          end else if (search_finished) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          if (!pk_valid) begin
            pk_data <= {45'd0, peaks_found, 4'd0, frame};
            pk_valid <= 1'b1;
            pk_last <= 1'b1;
            if (peaks_found > 11'(erne_pkg::MAX_PEAKS + 255)) begin
              peaks_dropped <= 8'd255;
            end else if (peaks_found > 11'(erne_pkg::MAX_PEAKS)) begin
              peaks_dropped <= 8'(peaks_found - 11'(erne_pkg::MAX_PEAKS));
            end else begin
              peaks_dropped <= '0;
            end
          end else if (pk_ready && pk_last) begin
            state <= CLEAR;
            clear_en <= 1'b1;
            clear_word <= '0;
          end
        end
        CLEAR: begin
          if (clear_word == 9'(erne_pkg::BANK_WORDS - 1)) begin
            clear_en <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            clear_word <= clear_word + 9'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
