// Pipelined divider
//
// Computes floor(numerator * 2^FRACTION_BITS / divisor) exactly, one quotient
// bit a step and STAGE_BITS steps between registers. The caller must keep the
// quotient below 2^QUOTIENT_BITS, so the remainder starts as the numerator's
// high part and stays within one divisor of zero.
module erne_divider #(
  parameter int NUMERATOR_BITS = 17,
  parameter int DIVISOR_BITS = 16,
  parameter int FRACTION_BITS = 10,
  parameter int QUOTIENT_BITS = 12,
  parameter int STAGE_BITS = 1
) (
  input  logic                      clk,
  input  logic [NUMERATOR_BITS-1:0] numerator,
  input  logic [DIVISOR_BITS-1:0]   divisor,
  output logic [QUOTIENT_BITS-1:0]  quotient
);

  localparam int STAGES = (QUOTIENT_BITS + STAGE_BITS - 1) / STAGE_BITS;
  localparam int EXTENDED_BITS = NUMERATOR_BITS + FRACTION_BITS;

  logic [EXTENDED_BITS-1:0] extended;

  // The remainder is signed and one bit wider than the divisor
  logic [STAGES-1:0][DIVISOR_BITS:0] remainder;
  logic [STAGES-1:0][DIVISOR_BITS-1:0] divisor_pipe;
  logic [STAGES:0][QUOTIENT_BITS-1:0] bits;

  // Initial remainder and bits still to shift in
  assign extended = {numerator, FRACTION_BITS'(0)};
  assign remainder[0] = (DIVISOR_BITS + 1)'(extended[EXTENDED_BITS-1:QUOTIENT_BITS]);
  assign bits[0] = extended[QUOTIENT_BITS-1:0];
  assign divisor_pipe[0] = divisor;

  // Each step adds or subtracts the divisor by the sign of the remainder
  // left by the step before, so no select follows the adder. The quotient
  // bit is set when the new remainder is not negative, which gives the same
  // bits as a restoring step. The bits register holds the numerator bits not
  // yet used in its high end and the quotient bits found so far in its low
  // end.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST_STEP = stage * STAGE_BITS;
    localparam int STEPS = (QUOTIENT_BITS - FIRST_STEP < STAGE_BITS) ? QUOTIENT_BITS - FIRST_STEP : STAGE_BITS;

    logic [DIVISOR_BITS:0] next_remainder;
    logic [QUOTIENT_BITS-1:0] next_bits;

    always_comb begin
      logic [DIVISOR_BITS+1:0] shifted;
      logic [DIVISOR_BITS+1:0] sum;
      next_remainder = remainder[stage];
      next_bits = bits[stage];
      for (int step = 0; step < STEPS; step++) begin
        shifted = {next_remainder, next_bits[QUOTIENT_BITS-1]};
        if (next_remainder[DIVISOR_BITS])
          sum = shifted + (DIVISOR_BITS + 2)'(divisor_pipe[stage]);
        else
          sum = shifted - (DIVISOR_BITS + 2)'(divisor_pipe[stage]);
        next_remainder = sum[DIVISOR_BITS:0];
        next_bits = {next_bits[QUOTIENT_BITS-2:0], !sum[DIVISOR_BITS]};
      end
    end

    always_ff @(posedge clk) begin
      bits[stage+1] <= next_bits;
    end

    if (stage < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        remainder[stage+1] <= next_remainder;
        divisor_pipe[stage+1] <= divisor_pipe[stage];
      end
    end
  end

  assign quotient = bits[STAGES];

endmodule
