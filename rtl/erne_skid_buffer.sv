// Two-entry skid buffer with a registered ready
//
// The head entry drives the output directly and the tail catches the one
// transfer that can arrive after the output stalls, so in_ready can come
// from a flop. in_ready for the next cycle is high when open is high and at
// most one entry will be held.
module erne_skid_buffer #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             head_valid;
  logic             tail_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic             next_head_valid;
  logic             next_tail_valid;

  assign push = in_valid && in_ready;
  assign pop = out_ready && head_valid;

  // Occupancy
  always_comb begin
    next_head_valid = head_valid;
    next_tail_valid = tail_valid;
    if (pop) begin
      next_head_valid = tail_valid || push;
      next_tail_valid = 1'b0;
    end else if (push) begin
      next_head_valid = 1'b1;
      next_tail_valid = head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      tail_valid <= next_tail_valid;
      in_ready <= open && !next_tail_valid;
    end
  end

  // Entries. The loads depend on registers and out_ready only, not on
  // in_valid, because the input arrives late in the cycle. An empty entry
  // takes whatever is on the input and the valid flags decide.
  always_ff @(posedge clk) begin
    if (pop && tail_valid)
      head_data <= tail_data;
    else if (pop || !head_valid)
      head_data <= in_data;
    if (!tail_valid)
      tail_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
