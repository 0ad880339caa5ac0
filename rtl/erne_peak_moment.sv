// One centroid moment: accumulate, scale and divide through a single adder
module erne_peak_moment #(
  parameter int WIDTH = 40,
  parameter int DIVISOR_SHIFT = 1,
  parameter bit SCALE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic collect,
  input  logic signed [1:0] step,
  input  logic [34:0] weighted,
  input  logic prepare,
  input  logic scale,
  input  logic divide,
  input  logic [37:0] total,
  output logic negative,
  output logic [9:0] quotient
);

  logic signed [WIDTH - 1:0] moment;
  logic signed [WIDTH:0] operand_first;
  logic signed [WIDTH:0] operand_second;
  logic invert;
  logic signed [WIDTH:0] sum;
  logic accept;

  always_comb begin
    operand_first = (WIDTH + 1)'(moment);
    operand_second = '0;
    invert = 1'b0;
    if (divide) begin
      operand_first = operand_first <<< 1;
      operand_second = (WIDTH + 1)'({total, DIVISOR_SHIFT'(0)});
      invert = !negative;
    end else if (scale) begin
      operand_second = (WIDTH + 1)'(moment) <<< 2;
    end else begin
      if (step != 2'sd0) begin
        operand_second = (WIDTH + 1)'(weighted);
      end
      invert = step == -2'sd1;
    end
  end

  assign sum = operand_first + (operand_second ^ {(WIDTH + 1){invert}}) + (WIDTH + 1)'(invert);

  // A negative moment is divided as it stands: the divisor is added, and a
  // result at or below zero is accepted
  assign accept = negative ? (sum[WIDTH] || sum == '0) : !sum[WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment <= '0;
      negative <= 1'b0;
      quotient <= '0;
    end else if (clear) begin
      moment <= '0;
    end else begin
      if (collect || (SCALE && scale)) begin
        moment <= sum[WIDTH - 1:0];
      end
      if (prepare) begin
        negative <= moment[WIDTH - 1];
      end
      if (divide) begin
        moment <= accept ? sum[WIDTH - 1:0] : operand_first[WIDTH - 1:0];
        quotient <= {quotient[8:0], accept};
      end
    end
  end

endmodule
