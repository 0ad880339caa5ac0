// Peak engine read sequencer: window walk and centroid re-reads
//
// The walk visits every line (bin, face, segment, column) and reads each new
// row of the 3 x 3 x 3 window once, as 3 columns x 3 bins mapped across seams.
// Two of the three columns always share a bank, so a row takes two phases:
// the lone column with the first of the pair, then the second of the pair,
// one cycle per bin. Each cell carries three bits telling whether its linear
// index is below that of the line's cell one row back, on this row and one
// row ahead, which settles ties without carrying indices. A re-read issues the
// 27 cells around one peak, one a cycle.
module erne_peak_walk (
  input  logic clk,
  input  logic rst_n,
  input  logic walk_start,
  input  logic walk_hold,
  input  logic refine_start,
  input  logic [3:0] refine_bin,
  input  logic [1:0] refine_face,
  input  logic refine_half,
  input  logic [2:0] refine_column,
  input  logic [2:0] refine_row,
  output logic walk_busy,
  output logic refine_reading,
  output logic [3:0] rd_en,
  output logic [35:0] rd_word,
  output logic slot_valid,
  output logic slot_refine,
  output logic row_start,
  output logic line_start,
  output logic decide,
  output logic [1:0] cell_exists,
  output logic [1:0] cell_center,
  output logic [3:0] cell_bank,
  output logic [5:0] cell_lower,
  output logic signed [1:0] step_column,
  output logic signed [1:0] step_row,
  output logic signed [1:0] step_bin,
  output logic refine_last,
  output logic [1:0] peak_face,
  output logic peak_half,
  output logic [2:0] peak_column,
  output logic [2:0] peak_row,
  output logic [3:0] peak_bin
);

  // Walk position
  logic walk_active;
  logic [3:0] bin;
  logic [4:0] bin3;
  logic [1:0] face;
  logic half;
  logic [2:0] column;
  logic signed [4:0] row;
  logic phase;
  logic [1:0] bin_count;

  // Re-read position
  logic reading;
  logic [4:0] peak_bin3;
  logic signed [1:0] reread_row;
  logic signed [4:0] reread_window_row;
  logic signed [1:0] reread_column;
  logic signed [1:0] reread_bin;

  // Walk limits
  logic [1:0] walk_bin_last;
  logic signed [4:0] row_first;
  logic signed [4:0] row_last;
  logic signed [1:0] walk_bin_step;
  logic slot_last;
  logic walk_issue;

  assign walk_bin_last = (bin == 4'd0 || bin == 4'd9) ? 2'd1 : 2'd2;
  assign row_first = (face == 2'd0) ? -5'sd1 : 5'sd0;
  assign row_last = (face == 2'd0) ? 5'sd8 : 5'sd4;
  // The middle bin goes last in a phase, so a row never starts with its middle cell
  always_comb begin
    if (bin_count == walk_bin_last) begin
      walk_bin_step = 2'sd0;
    end else if (bin_count == 2'd0 && bin != 4'd0) begin
      walk_bin_step = -2'sd1;
    end else begin
      walk_bin_step = 2'sd1;
    end
  end

  assign slot_last = phase && (bin_count == walk_bin_last);
  assign walk_issue = walk_active && !walk_hold && !reading;

  // Re-read limits
  logic signed [1:0] reread_bin_low;
  logic signed [1:0] reread_bin_high;
  logic reread_last;

  assign reread_bin_low = (peak_bin == 4'd0) ? 2'sd0 : -2'sd1;
  assign reread_bin_high = (peak_bin == 4'd9) ? 2'sd0 : 2'sd1;
  assign reread_last = (reread_row == 2'sd1) && (reread_column == 2'sd1) && (reread_bin == reread_bin_high);

  // Window position shared by the three column mappers
  logic [1:0] map_face;
  logic map_half;
  logic [2:0] map_column;
  logic signed [4:0] map_row;
  logic [4:0] map_bin3;
  logic signed [1:0] map_bin_step;

  always_comb begin
    if (reading) begin
      map_face = peak_face;
      map_half = peak_half;
      map_column = peak_column;
      map_row = reread_window_row;
      map_bin3 = peak_bin3;
      map_bin_step = reread_bin;
    end else begin
      map_face = face;
      map_half = half;
      map_column = column;
      map_row = row;
      map_bin3 = bin3;
      map_bin_step = walk_bin_step;
    end
  end

  // Column mappers for steps -1, 0 and +1
  logic [2:0] reached;
  logic [1:0] target_face [3];
  logic [2:0] target_column [3];
  logic [2:0] target_row [3];
  logic [1:0] target_bank [3];
  logic [4:0] target_bin_face [3];
  logic [2:0] target_lower [3];
  logic signed [4:0] bin_offset;
  logic signed [4:0] window_row;

  assign bin_offset = (map_bin_step == 2'sd0) ? 5'sd0 : ((map_bin_step == 2'sd1) ? 5'sd3 : -5'sd3);
  assign window_row = map_row + ((map_face != 2'd0 && map_half) ? 5'sd4 : 5'sd0);

  for (genvar step = 0; step < 3; step++) begin : g_column
    logic signed [2:0] face_delta;
    logic signed [4:0] row_delta;
    logic column_lower;

    erne_peak_seam u_seam (
      .face(map_face),
      .half(map_half),
      .column(map_column),
      .column_step(2'(step - 1)),
      .row(map_row),
      .reached(reached[step]),
      .target_face(target_face[step]),
      .target_column(target_column[step]),
      .target_row(target_row[step])
    );
    assign target_bank[step] = {target_row[step][0], target_column[step][0]};
    assign target_bin_face[step] = map_bin3 + bin_offset + {3'b000, target_face[step]};

    // Index order within the bin against the line's cells on rows
    // window_row - 1, + 0 and + 1
    assign face_delta = $signed({1'b0, target_face[step]}) - $signed({1'b0, map_face});
    assign row_delta = $signed({2'b00, target_row[step]}) - window_row;
    assign column_lower = target_column[step] < map_column;
    for (genvar offset = 0; offset < 3; offset++) begin : g_lower
      assign target_lower[step][offset] = (face_delta < 0) || (face_delta == 0 && (row_delta < 5'(offset - 1) || (row_delta == 5'(offset - 1) && column_lower)));
    end
  end

  // Lone column and the pair that shares a bank
  logic [1:0] lone;
  logic [1:0] pair_first;
  logic [1:0] pair_second;

  always_comb begin
    lone = 2'd1;
    pair_first = 2'd0;
    pair_second = 2'd2;
    if (reached[0] && reached[1] && target_bank[0] == target_bank[1]) begin
      lone = 2'd2;
      pair_first = 2'd0;
      pair_second = 2'd1;
    end else if (reached[1] && reached[2] && target_bank[1] == target_bank[2]) begin
      lone = 2'd0;
      pair_first = 2'd1;
      pair_second = 2'd2;
    end
  end

  // Cells for the two read ports
  logic [1:0] port_column [2];
  logic [1:0] port_reached;
  logic [2:0] port_target_column [2];
  logic [2:0] port_target_row [2];
  logic [4:0] port_bin_face [2];
  logic [1:0] port_bank [2];
  logic [8:0] port_word [2];
  logic [1:0] port_center;
  logic [2:0] port_lower [2];
  logic [2:0] port_target_lower [2];

  always_comb begin
    if (reading) begin
      port_column[0] = 2'(reread_column + 2'sd1);
      port_column[1] = 2'd0;
    end else begin
      port_column[0] = lone;
      port_column[1] = phase ? pair_second : pair_first;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic port_selected;

    always_comb begin
      case (port_column[port])
        2'd0: begin
          port_selected = reached[0];
          port_bin_face[port] = target_bin_face[0];
          port_target_lower[port] = target_lower[0];
          port_target_column[port] = target_column[0];
          port_target_row[port] = target_row[0];
        end
        2'd1: begin
          port_selected = reached[1];
          port_bin_face[port] = target_bin_face[1];
          port_target_lower[port] = target_lower[1];
          port_target_column[port] = target_column[1];
          port_target_row[port] = target_row[1];
        end
        default: begin
          port_selected = reached[2];
          port_bin_face[port] = target_bin_face[2];
          port_target_lower[port] = target_lower[2];
          port_target_column[port] = target_column[2];
          port_target_row[port] = target_row[2];
        end
      endcase
    end

    if (port == 0) begin : g_lone
      assign port_reached[port] = port_selected && (reading || !phase);
    end else begin : g_pair
      assign port_reached[port] = port_selected && !reading;
    end

    assign port_bank[port] = {port_target_row[port][0], port_target_column[port][0]};
    assign port_word[port] = {port_bin_face[port], port_target_row[port][2:1], port_target_column[port][2:1]};
    assign port_center[port] = port_reached[port] && (port_column[port] == 2'd1) && (map_bin_step == 2'sd0) && (!reading || reread_row == 2'sd0);
    assign port_lower[port] = (map_bin_step == -2'sd1) ? 3'b111 : ((map_bin_step == 2'sd0) ? port_target_lower[port] : 3'b000);
  end

  // Read issue and slot tag
  logic issue;

  assign issue = reading || walk_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_word <= '0;
      slot_valid <= 1'b0;
      slot_refine <= 1'b0;
      row_start <= 1'b0;
      line_start <= 1'b0;
      decide <= 1'b0;
      cell_exists <= '0;
      cell_center <= '0;
      cell_bank <= '0;
      cell_lower <= '0;
      step_column <= '0;
      step_row <= '0;
      step_bin <= '0;
      refine_last <= 1'b0;
    end else begin
      slot_valid <= issue;
      for (int bank_index = 0; bank_index < 4; bank_index++) begin
        rd_en[bank_index] <= 1'b0;
        if (issue && port_reached[0] && port_bank[0] == 2'(bank_index)) begin
          rd_en[bank_index] <= 1'b1;
          rd_word[9 * bank_index +: 9] <= port_word[0];
        end else if (issue && port_reached[1] && port_bank[1] == 2'(bank_index)) begin
          rd_en[bank_index] <= 1'b1;
          rd_word[9 * bank_index +: 9] <= port_word[1];
        end
      end
      slot_refine <= reading;
      row_start <= !reading && !phase && bin_count == 2'd0;
      line_start <= !reading && !phase && bin_count == 2'd0 && row == row_first;
      decide <= !reading && slot_last && row > 5'sd0;
      cell_exists <= port_reached;
      cell_center <= port_center;
      cell_bank <= {port_bank[1], port_bank[0]};
      cell_lower <= {port_lower[1], port_lower[0]};
      step_column <= reread_column;
      step_row <= reread_row;
      step_bin <= reread_bin;
      refine_last <= reading && reread_last;
    end
  end

  // Walk advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      bin <= '0;
      bin3 <= '0;
      face <= '0;
      half <= 1'b0;
      column <= '0;
      row <= -5'sd1;
      phase <= 1'b0;
      bin_count <= '0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      bin <= '0;
      bin3 <= '0;
      face <= '0;
      half <= 1'b0;
      column <= '0;
      row <= -5'sd1;
      phase <= 1'b0;
      bin_count <= '0;
    end else if (walk_issue) begin
      if (!slot_last) begin
        if (bin_count == walk_bin_last) begin
          phase <= 1'b1;
          bin_count <= '0;
        end else begin
          bin_count <= bin_count + 2'd1;
        end
      end else begin
        phase <= 1'b0;
        bin_count <= '0;
        if (row != row_last) begin
          row <= row + 5'sd1;
        end else if (column != 3'd7) begin
          column <= column + 3'd1;
          row <= row_first;
        end else begin
          column <= '0;
          if (face != 2'd0 && !half) begin
            half <= 1'b1;
            row <= 5'sd0;
          end else begin
            half <= 1'b0;
            if (face != 2'd2) begin
              face <= face + 2'd1;
              row <= 5'sd0;
            end else begin
              face <= '0;
              row <= -5'sd1;
              if (bin != 4'd9) begin
                bin <= bin + 4'd1;
                bin3 <= bin3 + 5'd3;
              end else begin
                walk_active <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  assign walk_busy = walk_active;

  logic [4:0] refine_bin3;

  assign refine_bin3 = 5'(3 * refine_bin);

  // Re-read advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      peak_face <= '0;
      peak_half <= 1'b0;
      peak_column <= '0;
      peak_row <= '0;
      peak_bin <= '0;
      peak_bin3 <= '0;
      reread_row <= '0;
      reread_window_row <= '0;
      reread_column <= '0;
      reread_bin <= '0;
    end else if (refine_start && !reading) begin
      reading <= 1'b1;
      peak_face <= refine_face;
      peak_half <= refine_half;
      peak_column <= refine_column;
      peak_row <= refine_row;
      peak_bin <= refine_bin;
      peak_bin3 <= refine_bin3;
      reread_row <= (refine_face != 2'd0 && refine_row == 3'd0) ? 2'sd0 : -2'sd1;
      reread_window_row <= $signed({2'b00, refine_row}) + ((refine_face != 2'd0 && refine_row == 3'd0) ? 5'sd0 : -5'sd1);
      reread_column <= -2'sd1;
      reread_bin <= (refine_bin == 4'd0) ? 2'sd0 : -2'sd1;
    end else if (reading) begin
      if (reread_bin != reread_bin_high) begin
        reread_bin <= reread_bin + 2'sd1;
      end else begin
        reread_bin <= reread_bin_low;
        if (reread_column != 2'sd1) begin
          reread_column <= reread_column + 2'sd1;
        end else begin
          reread_column <= -2'sd1;
          if (reread_row != 2'sd1) begin
            reread_row <= reread_row + 2'sd1;
            reread_window_row <= reread_window_row + 5'sd1;
          end else begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  assign refine_reading = reading;

endmodule
