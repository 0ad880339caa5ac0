// Plane stream. Once the last peak is merged it sends a header beat and then
// the plane list in order, reading the list ahead into a four-entry buffer
// so that the stream runs at one beat a cycle while pl_tready is high.
module erne_top_plane_stream
  import erne_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic [3:0]  frame_heads,
  input  logic [3:0]  frame_number,
  input  logic        list_complete,
  input  logic [6:0]  plane_count,
  input  logic [15:0] drop_count,

  output logic        list_read,
  output logic [5:0]  list_address,
  input  logic [63:0] list_data,

  output logic [63:0] pl_tdata,
  output logic        pl_tvalid,
  output logic        pl_tlast,
  input  logic        pl_tready,

  output logic        frame_done,
  output logic [15:0] frames_sent
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LIST,
    BODY
  } state_t;

  state_t            state;
  logic [3:0]        heads;
  logic [3:0]        number;
  logic [6:0]        read_index;
  logic [6:0]        beat_index;
  logic              read_issued;
  logic              read_arriving;
  logic [3:0][63:0]  buffer;
  logic [1:0]        buffer_head;
  logic [1:0]        buffer_tail;
  logic [2:0]        buffer_count;
  logic [2:0]        in_flight;
  logic              push;
  logic              pop;
  logic              output_free;

  assign output_free = !pl_tvalid || pl_tready;
  assign in_flight = 3'(read_issued) + 3'(read_arriving);
  assign list_read = state == BODY && read_index < plane_count && buffer_count + in_flight < 3'd4;
  assign list_address = read_index[5:0];
  assign push = read_arriving;
  assign pop = state == BODY && output_free && buffer_count != 3'd0;
  assign frame_done = pl_tvalid && pl_tready && pl_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      heads <= 4'd0;
      number <= 4'd0;
      read_index <= 7'd0;
      beat_index <= 7'd0;
      read_issued <= 1'b0;
      read_arriving <= 1'b0;
      buffer <= '0;
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
      frames_sent <= 16'd0;
    end else begin
      read_issued <= list_read;
      read_arriving <= read_issued;
      if (push) begin
        buffer[buffer_tail] <= list_data;
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
      if (list_read) begin
        read_index <= read_index + 7'd1;
      end
      if (pop) begin
        beat_index <= beat_index + 7'd1;
      end
      if (frame_done) begin
        frames_sent <= frames_sent + 16'd1;
      end

      case (state)
        IDLE: begin
          if (frame_start) begin
            heads <= frame_heads;
            number <= frame_number;
            state <= WAIT_LIST;
          end
        end
        WAIT_LIST: begin
          if (list_complete && output_free) begin
            read_index <= 7'd0;
            beat_index <= 7'd0;
            state <= plane_count == 7'd0 ? IDLE : BODY;
          end
        end
        BODY: begin
          if (pop && beat_index + 7'd1 == plane_count) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_tdata <= 64'd0;
      pl_tvalid <= 1'b0;
      pl_tlast <= 1'b0;
    end else begin
      if (state == WAIT_LIST && list_complete && output_free) begin
        pl_tdata <= {PLANE_MARKER, frames_sent[11:0], number, {1'b0, plane_count}, drop_count, heads, 4'd0};
        pl_tvalid <= 1'b1;
        pl_tlast <= plane_count == 7'd0;
      end else if (pop) begin
        pl_tdata <= buffer[buffer_head];
        pl_tvalid <= 1'b1;
        pl_tlast <= beat_index + 7'd1 == plane_count;
      end else if (pl_tready) begin
        pl_tvalid <= 1'b0;
      end
    end
  end

endmodule
