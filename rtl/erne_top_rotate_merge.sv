// Rotation and merge. One unit of three multipliers first rotates a peak's
// normal into the robot frame (three rows of the head's matrix, then the
// dot product with the translation) and then compares the result with one
// plane-list entry a cycle. The decision is written back five cycles after
// the last slot, so a peak costs seven slots plus one per list entry.
//
// Each entry is read from the list one slot ahead of its own, and the list's
// read register passes it on to a second register, the entry register, before
// it meets the multipliers. The list stands at the band's far end and the
// multipliers nearer the spine, so the wire and the multiplication take a
// cycle each.
module erne_top_rotate_merge
  import erne_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     frame_start,
  input  logic [15:0]              merge_cos,
  input  logic [15:0]              merge_distance,
  input  logic [3:0][11:0][15:0]   pose,

  input  logic                     peak_valid,
  output logic                     peak_take,
  input  logic [2:0][15:0]         peak_normal,
  input  logic [15:0]              peak_offset,
  input  logic [STRENGTH_BITS-1:0] peak_strength,
  input  logic [1:0]               peak_head,

  output logic                     merge_idle,
  output logic [6:0]               plane_count,
  output logic [15:0]              drop_count,

  input  logic                     list_read,
  input  logic [5:0]               list_address,
  output logic [63:0]              list_data
);

  localparam logic [STRENGTH_BITS-1:0] STRENGTH_MAX = '1;

  typedef enum logic [1:0] {
    SLOT_ROW,
    SLOT_TRANSLATION,
    SLOT_ENTRY
  } slot_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_ROTATE,
    ISSUE_SCAN
  } issue_t;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Issue
  issue_t              issue_state;
  logic [2:0]          step;
  logic [5:0]          entry;

  logic                slot_valid;
  slot_t               slot_kind;
  logic [1:0]          slot_row;
  logic                slot_last;

  // Peak context: A for the rotation rows, B from the translation slot on
  logic [2:0][15:0]    normal_a;
  logic [1:0]          head_a;
  logic [15:0]         offset_a;
  logic [STRENGTH_BITS-1:0] strength_a;
  logic [1:0]          head_b;
  logic [15:0]         offset_b;
  logic [STRENGTH_BITS-1:0] strength_b;

  // Pipeline: fetch, multiply, sum, final
  logic                fetch_valid;
  slot_t               fetch_kind;
  logic [1:0]          fetch_row;
  logic [5:0]          fetch_entry;
  logic                fetch_last;

  logic                multiply_valid;
  slot_t               multiply_kind;
  logic [1:0]          multiply_row;
  logic [5:0]          multiply_entry;
  logic                multiply_last;
  logic [2:0][15:0] operand_a;
  logic [2:0][15:0] operand_b;
  logic [63:0]         read_q;
  logic [63:0]         entry_q;

  logic                sum_valid;
  slot_t               sum_kind;
  logic [1:0]          sum_row;
  logic [5:0]          sum_entry;
  logic                sum_last;
  logic [2:0][31:0] product;
  logic [15:0]         sum_entry_offset;

  logic                final_valid;
  slot_t               final_kind;
  logic [1:0]          final_row;
  logic [5:0]          final_entry;
  logic                final_last;
  logic signed [33:0]  sum;
  logic [15:0]         final_entry_offset;

  // Rotated peak
  logic [2:0][15:0] rotated;
  logic signed [15:0]  rotated_offset;

  // Scan results
  logic                found;
  logic [5:0]          found_entry;
  logic [STRENGTH_BITS-1:0] found_strength;
  logic [3:0]          found_heads;
  logic [STRENGTH_BITS:0] weakest_strength;
  logic [5:0]          weakest_entry;
  logic                write_back;

  // Plane list state
  logic [STRENGTH_BITS-1:0] strength [MAX_PLANES];
  logic [3:0]          heads [MAX_PLANES];
  logic [63:0]         sram_read_data;

  // Issue control
  always_comb begin
    peak_take = 1'b0;
    slot_valid = 1'b0;
    slot_kind = SLOT_ROW;
    slot_row = 2'd0;
    slot_last = 1'b0;
    case (issue_state)
      ISSUE_IDLE: begin
        if (peak_valid) begin
          peak_take = 1'b1;
          slot_valid = 1'b1;
        end
      end
      ISSUE_ROTATE: begin
        if (step == 3'd1 || step == 3'd2) begin
          slot_valid = 1'b1;
          slot_row = step[1:0];
        end
        if (step == 3'd6) begin
          slot_valid = 1'b1;
          slot_kind = SLOT_TRANSLATION;
          slot_last = plane_count == 7'd0;
        end
      end
      ISSUE_SCAN: begin
        slot_valid = 1'b1;
        slot_kind = SLOT_ENTRY;
        slot_last = {1'b0, entry} == plane_count - 7'd1;
      end
      default: begin
        slot_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      step <= 3'd0;
      entry <= 6'd0;
    end else begin
      case (issue_state)
        ISSUE_IDLE: begin
          if (peak_valid) begin
            issue_state <= ISSUE_ROTATE;
            step <= 3'd1;
          end
        end
        ISSUE_ROTATE: begin
          step <= step + 3'd1;
          if (step == 3'd6) begin
            entry <= 6'd0;
            issue_state <= slot_last ? ISSUE_IDLE : ISSUE_SCAN;
          end
        end
        ISSUE_SCAN: begin
          entry <= entry + 6'd1;
          if (slot_last) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // Peak context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_a <= '0;
      head_a <= 2'd0;
      offset_a <= 16'd0;
      strength_a <= '0;
      head_b <= 2'd0;
      offset_b <= 16'd0;
      strength_b <= '0;
    end else begin
      if (peak_take) begin
        normal_a <= peak_normal;
        head_a <= peak_head;
        offset_a <= peak_offset;
        strength_a <= peak_strength;
      end
      if (slot_valid && slot_kind == SLOT_TRANSLATION) begin
        head_b <= head_a;
        offset_b <= offset_a;
        strength_b <= strength_a;
      end
    end
  end

  // Fetch. Rows take the pose and the normal; the translation and the list
  // entries take the rotated normal, whose last component is written in the
  // cycle before the translation slot is fetched.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_kind <= SLOT_ROW;
      fetch_row <= 2'd0;
      fetch_entry <= 6'd0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= slot_valid;
      fetch_kind <= slot_kind;
      fetch_row <= slot_row;
      fetch_entry <= entry;
      fetch_last <= slot_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_kind <= SLOT_ROW;
      multiply_row <= 2'd0;
      multiply_entry <= 6'd0;
      multiply_last <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      multiply_valid <= fetch_valid;
      multiply_kind <= fetch_kind;
      multiply_row <= fetch_row;
      multiply_entry <= fetch_entry;
      multiply_last <= fetch_last;
      for (int axis = 0; axis < 3; axis++) begin
        operand_a[axis] <= fetch_kind == SLOT_ROW ? pose[head_a][4'(fetch_row) * 4'd3 + 4'(axis)] : rotated[axis];
        operand_b[axis] <= fetch_kind == SLOT_ROW ? normal_a[axis] : pose[head_b][9 + axis];
      end
    end
  end

  // Multiply. The list entries take their second operand from the entry
  // register, which holds the read register's word of the cycle before.
  logic [2:0][15:0] multiplier_b;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      multiplier_b[axis] = multiply_kind == SLOT_ENTRY ? entry_q[63 - 16 * axis -: 16] : operand_b[axis];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_kind <= SLOT_ROW;
      sum_row <= 2'd0;
      sum_entry <= 6'd0;
      sum_last <= 1'b0;
      product <= '0;
      sum_entry_offset <= 16'd0;
    end else begin
      sum_valid <= multiply_valid;
      sum_kind <= multiply_kind;
      sum_row <= multiply_row;
      sum_entry <= multiply_entry;
      sum_last <= multiply_last;
      for (int axis = 0; axis < 3; axis++) begin
        product[axis] <= signed'(operand_a[axis]) * signed'(multiplier_b[axis]);
      end
      sum_entry_offset <= entry_q[15:0];
    end
  end

  // Sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_kind <= SLOT_ROW;
      final_row <= 2'd0;
      final_entry <= 6'd0;
      final_last <= 1'b0;
      sum <= 34'sd0;
      final_entry_offset <= 16'd0;
    end else begin
      final_valid <= sum_valid;
      final_kind <= sum_kind;
      final_row <= sum_row;
      final_entry <= sum_entry;
      final_last <= sum_last;
      sum <= 34'(signed'(product[0])) + 34'(signed'(product[1])) + 34'(signed'(product[2]));
      final_entry_offset <= sum_entry_offset;
    end
  end

  // Final: round the rotation, or test one entry
  logic signed [18:0]  sum_rounded;
  logic signed [19:0]  offset_difference;
  logic signed [16:0]  entry_difference;
  logic [16:0]         entry_distance;
  logic                cosine_match;
  logic                distance_match;
  logic                head_free;
  logic                entry_match;
  logic [STRENGTH_BITS-1:0] entry_strength;

  assign sum_rounded = 19'((sum + 34'sd16384) >>> 15);
  assign offset_difference = signed'({4'd0, offset_b}) - 20'(sum_rounded);
  assign entry_difference = 17'(rotated_offset) - 17'(signed'(final_entry_offset));
  assign entry_distance = entry_difference < 0 ? 17'(-entry_difference) : 17'(entry_difference);
  assign cosine_match = sum >= (34'(signed'(merge_cos)) <<< 15);
  assign distance_match = entry_distance <= {1'b0, merge_distance};
  assign entry_strength = strength[final_entry];
  assign head_free = !heads[final_entry][head_b];
  assign entry_match = cosine_match && distance_match && head_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated <= '0;
      rotated_offset <= 16'sd0;
      found <= 1'b0;
      found_entry <= 6'd0;
      found_strength <= '0;
      found_heads <= 4'd0;
      weakest_strength <= '0;
      weakest_entry <= 6'd0;
      write_back <= 1'b0;
    end else begin
      write_back <= final_valid && final_last;
      if (final_valid) begin
        case (final_kind)
          SLOT_ROW: begin
            rotated[final_row] <= saturate(20'(sum_rounded));
          end
          SLOT_TRANSLATION: begin
            rotated_offset <= saturate(offset_difference);
            found <= 1'b0;
            weakest_strength <= {1'b1, {STRENGTH_BITS{1'b0}}};
            weakest_entry <= 6'd0;
          end
          default: begin
            if (!found && entry_match) begin
              found <= 1'b1;
              found_entry <= final_entry;
              found_strength <= entry_strength;
              found_heads <= heads[final_entry];
            end
            if ({1'b0, entry_strength} < weakest_strength) begin
              weakest_strength <= {1'b0, entry_strength};
              weakest_entry <= final_entry;
            end
          end
        endcase
      end
    end
  end

  // Write back. The next peak's first row overwrites the rotated normal at
  // the end of this cycle at the earliest, so it is still this peak's here.
  logic                write_entry;
  logic [5:0]          write_index;
  logic                write_strength;
  logic [STRENGTH_BITS-1:0] new_strength;
  logic [STRENGTH_BITS:0] merged_strength;

  assign merged_strength = {1'b0, found_strength} + {1'b0, strength_b};

  always_comb begin
    write_entry = 1'b0;
    write_strength = 1'b0;
    write_index = plane_count[5:0];
    new_strength = strength_b;
    if (found) begin
      write_index = found_entry;
      write_entry = strength_b > found_strength;
      write_strength = 1'b1;
      new_strength = merged_strength[STRENGTH_BITS] ? STRENGTH_MAX : merged_strength[STRENGTH_BITS-1:0];
    end else if (plane_count != 7'(MAX_PLANES)) begin
      write_entry = 1'b1;
      write_strength = 1'b1;
    end else if ({1'b0, strength_b} > weakest_strength) begin
      write_index = weakest_entry;
      write_entry = 1'b1;
      write_strength = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_count <= 7'd0;
      drop_count <= 16'd0;
    end else begin
      if (frame_start) begin
        plane_count <= 7'd0;
        drop_count <= 16'd0;
      end
      if (write_back && !found && plane_count != 7'(MAX_PLANES)) begin
        plane_count <= plane_count + 7'd1;
      end
      if (write_back && !found && plane_count == 7'(MAX_PLANES) && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // Strength and heads of each entry, behind a clock gate of its own
  logic [3:0] new_heads;

  assign new_heads = found ? found_heads | 4'b0001 << head_b : 4'b0001 << head_b;

  for (genvar index = 0; index < MAX_PLANES; index++) begin : g_entry
    logic                     entry_clk;
    logic [STRENGTH_BITS-1:0] entry_strength_q;
    logic [3:0]               entry_heads_q;

    erne_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_back && write_strength && write_index == 6'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_strength_q <= '0;
        entry_heads_q <= 4'd0;
      end else begin
        entry_strength_q <= new_strength;
        entry_heads_q <= new_heads;
      end
    end

    assign strength[index] = entry_strength_q;
    assign heads[index] = entry_heads_q;
  end

  // Plane list
  logic       list_enable;
  logic       list_write;
  logic [5:0] list_index;

  always_comb begin
    list_enable = 1'b0;
    list_write = 1'b0;
    list_index = list_address;
    if (write_back) begin
      list_enable = write_entry;
      list_write = 1'b1;
      list_index = write_index;
    end else if (slot_valid && slot_kind == SLOT_TRANSLATION && !slot_last) begin
      // The first entry, read ahead during the translation slot
      list_enable = 1'b1;
      list_index = 6'd0;
    end else if (slot_valid && slot_kind == SLOT_ENTRY && !slot_last) begin
      // The next entry, read ahead during this one's slot
      list_enable = 1'b1;
      list_index = entry + 6'd1;
    end else if (list_read) begin
      list_enable = 1'b1;
    end
  end

  erne_sram_1p_64x64 u_plane_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_index),
    .write_data ({rotated[0], rotated[1], rotated[2], rotated_offset}),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 64'd0;
      entry_q <= 64'd0;
    end else begin
      read_q <= sram_read_data;
      entry_q <= read_q;
    end
  end

  assign list_data = read_q;
  assign merge_idle = issue_state == ISSUE_IDLE && !fetch_valid && !multiply_valid && !sum_valid && !final_valid && !write_back;

endmodule
