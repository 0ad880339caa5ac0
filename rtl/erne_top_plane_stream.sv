// Plane stream. Once the last peak is merged it sends a header beat and then
// the plane list in order, reading the list ahead into a two-entry buffer.
// The stream runs at one beat every two cycles, which costs about 65 cycles
// of the frame work and saves half of the buffer.
module erne_top_plane_stream
  import erne_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic [63:0]       buffer [2];
  logic              buffer_head;
  logic              buffer_tail;
  logic [1:0]        buffer_count;
  logic [1:0]        in_flight;
  logic              push;
  logic              pop;
  logic              output_free;

  assign output_free = !pl_tvalid || pl_tready;
  assign in_flight = 2'(read_issued) + 2'(read_arriving);
  assign list_read = state == BODY && read_index < plane_count && buffer_count + in_flight < 2'd2;
  assign list_address = read_index[5:0];
  assign push = read_arriving;
  assign pop = state == BODY && output_free && buffer_count != 2'd0;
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
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= 2'd0;
      frames_sent <= 16'd0;
    end else begin
      read_issued <= list_read;
      read_arriving <= read_issued;
      if (push) begin
        buffer_tail <= !buffer_tail;
      end
      if (pop) begin
        buffer_head <= !buffer_head;
      end
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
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

  // Buffer entries
  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic        entry_clk;
    logic [63:0] entry_q;

    erne_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && buffer_tail == 1'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= 64'd0;
      end else begin
        entry_q <= list_data;
      end
    end

    assign buffer[index] = entry_q;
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
