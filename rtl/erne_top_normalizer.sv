// Peak normalizer. Walks the regions of the heads taking part, reads each
// peak record, builds its face vector and scales it to a Q1.15 unit normal:
// a square root of the squared length, one result bit a cycle, then three
// divisions side by side. About 42 cycles a peak, while the merge of the
// previous peak takes up to 71, and the result waits in an output register.
module erne_top_normalizer
  import erne_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 frame_start,
  input  logic [3:0]           frame_heads,
  input  logic [3:0][6:0]      region_count,

  output logic                 read_enable,
  output logic [7:0]           read_address,
  input  logic [63:0]          read_data,
  output logic [3:0]           region_done,

  output logic                 busy,
  output logic                 walk_done,

  output logic                 peak_valid,
  input  logic                 peak_take,
  output logic [2:0][15:0]     peak_normal,
  output logic [15:0]          peak_offset,
  output logic [STRENGTH_BITS-1:0] peak_strength,
  output logic [1:0]           peak_head
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    WAIT_LIST,
    LOAD,
    SQUARE,
    ROOT,
    DIVIDE,
    FINISH
  } state_t;

  state_t                   state;
  logic [4:0]               step;
  logic [3:0]               heads;
  logic [3:0][6:0]          counts;
  logic [2:0]               head_index;
  logic [6:0]               record_index;
  logic                     record_available;

  logic [1:0]               record_head;
  logic [15:0]              record_offset;
  logic [STRENGTH_BITS-1:0] record_strength;
  logic [2:0]               negative;
  logic [2:0][12:0]         magnitude;
  logic [25:0]              square;
  logic [26:0]              length;
  logic [26:0]              length_next;
  logic [37:0]              radicand;
  logic [18:0]              root;
  logic [20:0]              root_remainder;
  logic [2:0][19:0]         remainder;
  logic [2:0][14:0]         quotient;

  // Record fields
  logic [1:0]               face;
  logic                     half;
  logic signed [13:0]       position_u;
  logic signed [13:0]       position_v;
  logic signed [13:0]       centred_u;
  logic signed [13:0]       centred_v;
  logic [2:0][13:0]         vector;

  assign face = read_data[63:62];
  assign half = read_data[61];
  assign position_u = 14'(signed'(read_data[60:48]));
  assign position_v = 14'(signed'(read_data[47:35]));
  assign centred_u = position_u - 14'sd1024;
  assign centred_v = position_v - 14'sd1024;

  // Face vector, face code 3 taken as face 2
  always_comb begin
    case (face)
      2'd0: begin
        vector[0] = centred_u;
        vector[1] = centred_v;
        vector[2] = -14'sd1024;
      end
      2'd1: begin
        vector[0] = half ? -14'sd1024 : 14'sd1024;
        vector[1] = centred_u;
        vector[2] = -position_v;
      end
      default: begin
        vector[0] = centred_u;
        vector[1] = half ? -14'sd1024 : 14'sd1024;
        vector[2] = -position_v;
      end
    endcase
  end

  // Walk over the regions
  assign record_available = head_index != 3'd4 && heads[head_index[1:0]] && record_index < counts[head_index[1:0]];
  assign read_enable = state == SELECT && record_available;
  assign read_address = {head_index[1:0], record_index[5:0]};

  assign walk_done = state == IDLE && !peak_valid;
  assign busy = !walk_done;

  // Square root step: two radicand bits in, one root bit out
  logic [22:0] root_shifted;
  logic [22:0] root_trial;
  logic        root_fits;

  assign root_shifted = {root_remainder, radicand[37:36]};
  assign root_trial = {2'd0, root, 2'b01};
  assign root_fits = root_shifted >= root_trial;

  assign length_next = length + 27'(square);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      heads <= 4'd0;
      counts <= '0;
      head_index <= 3'd0;
      record_index <= 7'd0;
      region_done <= 4'd0;
      record_head <= 2'd0;
      record_offset <= 16'd0;
      record_strength <= '0;
      negative <= 3'd0;
      magnitude <= '0;
      square <= 26'd0;
      length <= 27'd0;
      radicand <= 38'd0;
      root <= 19'd0;
      root_remainder <= 21'd0;
      remainder <= '0;
      quotient <= '0;
    end else begin
      region_done <= 4'd0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            heads <= frame_heads;
            counts <= region_count;
            head_index <= 3'd0;
            record_index <= 7'd0;
            state <= SELECT;
          end
        end

        SELECT: begin
          if (head_index == 3'd4) begin
            state <= IDLE;
          end else if (record_available) begin
            record_index <= record_index + 7'd1;
            record_head <= head_index[1:0];
            if (record_index + 7'd1 == counts[head_index[1:0]]) begin
              region_done[head_index[1:0]] <= 1'b1;
            end
            state <= WAIT_LIST;
          end else begin
            head_index <= head_index + 3'd1;
            record_index <= 7'd0;
          end
        end

        WAIT_LIST: begin
          state <= LOAD;
        end

        LOAD: begin
          record_offset <= read_data[34:19];
          record_strength <= read_data[18:0];
          for (int axis = 0; axis < 3; axis++) begin
            negative[axis] <= vector[axis][13];
            magnitude[axis] <= vector[axis][13] ? 13'(-vector[axis]) : 13'(vector[axis]);
          end
          length <= 27'd0;
          step <= 5'd0;
          state <= SQUARE;
        end

        // One square a cycle, summed a cycle later
        SQUARE: begin
          // The magnitudes rotate so that the multiplier needs no selector
          if (step < 5'd3) begin
            square <= magnitude[0] * magnitude[0];
            magnitude <= {magnitude[0], magnitude[2], magnitude[1]};
          end
          if (step != 5'd0) begin
            length <= length_next;
          end
          step <= step + 5'd1;
          if (step == 5'd3) begin
            radicand <= {1'b0, length_next, 10'd0};
            root <= 19'd0;
            root_remainder <= 21'd0;
            step <= 5'd18;
            state <= ROOT;
          end
        end

        ROOT: begin
          radicand <= radicand << 2;
          if (root_fits) begin
            root_remainder <= 21'(root_shifted - root_trial);
            root <= {root[17:0], 1'b1};
          end else begin
            root_remainder <= root_shifted[20:0];
            root <= {root[17:0], 1'b0};
          end
          step <= step - 5'd1;
          if (step == 5'd0) begin
            for (int axis = 0; axis < 3; axis++) begin
              remainder[axis] <= {2'd0, magnitude[axis], 5'd0};
              quotient[axis] <= 15'd0;
            end
            step <= 5'd14;
            state <= DIVIDE;
          end
        end

        // Restoring division of |c| * 2^20 by the root, 15 quotient bits
        DIVIDE: begin
          for (int axis = 0; axis < 3; axis++) begin
            if ({remainder[axis], 1'b0} >= {2'd0, root}) begin
              remainder[axis] <= 20'({remainder[axis], 1'b0} - {2'd0, root});
              quotient[axis] <= {quotient[axis][13:0], 1'b1};
            end else begin
              remainder[axis] <= {remainder[axis][18:0], 1'b0};
              quotient[axis] <= {quotient[axis][13:0], 1'b0};
            end
          end
          step <= step - 5'd1;
          if (step == 5'd0) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (!peak_valid || peak_take) begin
            state <= SELECT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Output register. A component whose quotient would reach 2^15 saturates
  // at 32767; that is the case exactly when |c| * 32 >= r.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_normal <= '0;
      peak_offset <= 16'd0;
      peak_strength <= '0;
      peak_head <= 2'd0;
    end else begin
      if (state == FINISH && (!peak_valid || peak_take)) begin
        peak_valid <= 1'b1;
        peak_offset <= record_offset;
        peak_strength <= record_strength;
        peak_head <= record_head;
        for (int axis = 0; axis < 3; axis++) begin
          if ({1'b0, magnitude[axis], 5'd0} >= root) begin
            peak_normal[axis] <= negative[axis] ? -16'sd32767 : 16'sd32767;
          end else begin
            peak_normal[axis] <= negative[axis] ? -{1'b0, quotient[axis]} : {1'b0, quotient[axis]};
          end
        end
      end else if (peak_take) begin
        peak_valid <= 1'b0;
      end
    end
  end

endmodule
