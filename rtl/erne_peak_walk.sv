// Peak engine read sequencer: window walk and centroid re-reads
//
// The walk visits every line (bin, face, segment, column) and reads each new
// row of the 3 x 3 x 3 window once, as 3 columns x 3 bins mapped across seams.
// Two of the three columns always share a bank, so a row takes two phases:
// the lone column with the first of the pair, then the second of the pair,
// one cycle per bin. A re-read issues the 27 cells around one peak, one a cycle.
module erne_peak_walk (
  input  logic clk,
  input  logic rst_n,
  input  logic walk_start,
  input  logic walk_hold,
  input  logic refine_start,
  input  logic [10:0] refine_index,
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
  output logic [21:0] cell_index,
  output logic signed [1:0] step_column,
  output logic signed [1:0] step_row,
  output logic signed [1:0] step_bin,
  output logic refine_first,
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
  logic reading_first;
  logic [4:0] peak_bin3;
  logic signed [1:0] reread_row;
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
      map_row = $signed({2'b00, peak_row}) + 5'(reread_row);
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

  for (genvar step = 0; step < 3; step++) begin : g_column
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
  logic [4:0] port_bin_face [2];
  logic [1:0] port_bank [2];
  logic [8:0] port_word [2];
  logic [10:0] port_index [2];
  logic [1:0] port_center;
  logic signed [4:0] bin_offset;

  assign bin_offset = (map_bin_step == 2'sd0) ? 5'sd0 : ((map_bin_step == 2'sd1) ? 5'sd3 : -5'sd3);

  always_comb begin
    if (reading) begin
      port_column[0] = 2'(reread_column + 2'sd1);
      port_column[1] = 2'd0;
      port_reached[0] = reached[port_column[0]];
      port_reached[1] = 1'b0;
    end else begin
      port_column[0] = lone;
      port_column[1] = phase ? pair_second : pair_first;
      port_reached[0] = !phase && reached[port_column[0]];
      port_reached[1] = reached[port_column[1]];
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_bin_face[port] = map_bin3 + bin_offset + {3'b000, target_face[port_column[port]]};
    assign port_bank[port] = target_bank[port_column[port]];
    assign port_word[port] = {port_bin_face[port], target_row[port_column[port]][2:1], target_column[port_column[port]][2:1]};
    assign port_index[port] = {port_bin_face[port], target_row[port_column[port]], target_column[port_column[port]]};
    assign port_center[port] = port_reached[port] && (port_column[port] == 2'd1) && (map_bin_step == 2'sd0) && (!reading || reread_row == 2'sd0);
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
      cell_index <= '0;
      step_column <= '0;
      step_row <= '0;
      step_bin <= '0;
      refine_first <= 1'b0;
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
      if (issue) begin
        slot_refine <= reading;
        row_start <= !reading && !phase && bin_count == 2'd0;
        line_start <= !reading && !phase && bin_count == 2'd0 && row == row_first;
        decide <= !reading && slot_last && row > 5'sd0;
        cell_exists <= port_reached;
        cell_center <= port_center;
        cell_index <= {port_index[1], port_index[0]};
        step_column <= reread_column;
        step_row <= reread_row;
        step_bin <= reread_bin;
        refine_first <= reading && reading_first;
        refine_last <= reading && reread_last;
      end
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

  // Peak position from its linear index
  logic [4:0] index_bin_face;
  logic [3:0] index_bin;
  logic [4:0] index_bin3;
  logic [1:0] index_face;

  assign index_bin_face = refine_index[10:6];

  always_comb begin
    index_bin = 4'd9;
    for (int candidate = 8; candidate >= 0; candidate--) begin
      if (index_bin_face < 5'(3 * candidate + 3)) begin
        index_bin = 4'(candidate);
      end
    end
  end

  assign index_bin3 = 5'(3 * index_bin);
  assign index_face = 2'(index_bin_face - index_bin3);

  // Re-read advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_first <= 1'b0;
      peak_face <= '0;
      peak_half <= 1'b0;
      peak_column <= '0;
      peak_row <= '0;
      peak_bin <= '0;
      peak_bin3 <= '0;
      reread_row <= '0;
      reread_column <= '0;
      reread_bin <= '0;
    end else if (refine_start && !reading) begin
      reading <= 1'b1;
      reading_first <= 1'b1;
      peak_face <= index_face;
      peak_half <= (index_face != 2'd0) && refine_index[5];
      peak_column <= refine_index[2:0];
      peak_row <= (index_face == 2'd0) ? refine_index[5:3] : {1'b0, refine_index[4:3]};
      peak_bin <= index_bin;
      peak_bin3 <= index_bin3;
      reread_row <= (index_face != 2'd0 && refine_index[4:3] == 2'd0) ? 2'sd0 : -2'sd1;
      reread_column <= -2'sd1;
      reread_bin <= (index_bin == 4'd0) ? 2'sd0 : -2'sd1;
    end else if (reading) begin
      reading_first <= 1'b0;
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
          end else begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  assign refine_reading = reading;

endmodule
