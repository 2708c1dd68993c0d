// Pipelined unsigned divider, two quotient bits a stage, floor(dividend / divisor) or 0 for divisor 0.
// The quotient must fit in QUOTIENT_WIDTH bits (an even number), that is dividend < divisor * 2^QUOTIENT_WIDTH.
// Each stage makes two restoring steps: the partial remainder takes the next dividend bit, and the
// divisor is subtracted where it fits, which gives one quotient bit. The divisor leaves with its quotient.
module ovf_divider #(
  parameter int DIVISOR_WIDTH = 12,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  output logic [QUOTIENT_WIDTH-1:0]               quotient,
  output logic [DIVISOR_WIDTH-1:0]                divisor_out
);

  localparam int DW = DIVISOR_WIDTH;
  localparam int QW = QUOTIENT_WIDTH;
  localparam int STAGES = QW / 2;

  // Operands
  // The partial remainder starts as the dividend's upper DW bits, which the width rule keeps
  // below the divisor. The lower QW bits shift in one at a time while quotient bits shift out.
  logic [STAGES-1:0][DW-1:0] remainder;
  logic [STAGES-1:0][QW-1:0] bits;
  logic [STAGES-1:0][DW-1:0] divisor_stage;

  // Restoring step: {fits, next remainder} for the remainder with one more dividend bit
  function automatic logic [DW:0] step(input logic [DW-1:0] partial, input logic next_bit, input logic [DW-1:0] divide_by);
    logic [DW:0] widened;
    logic [DW+1:0] difference;
    widened = {partial, next_bit};
    difference = {1'b0, widened} - {2'b00, divide_by};
    step = difference[DW+1] ? {1'b0, widened[DW-1:0]} : {1'b1, difference[DW-1:0]};
  endfunction

  logic [STAGES-1:0][DW:0] first_step;
  logic [STAGES-1:0][DW:0] second_step;

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      first_step[stage] = step(remainder[stage], bits[stage][QW-1], divisor_stage[stage]);
      second_step[stage] = step(first_step[stage][DW-1:0], bits[stage][QW-2], divisor_stage[stage]);
    end
  end

  // Stage registers
  // A zero divisor makes every quotient bit 1, so the quotient is cleared at the end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      bits <= '0;
      divisor_stage <= '0;
      quotient <= '0;
      divisor_out <= '0;
    end else begin
      remainder[0] <= dividend[DW+QW-1:QW];
      bits[0] <= dividend[QW-1:0];
      divisor_stage[0] <= divisor;
      for (int stage = 1; stage < STAGES; stage++) begin
        remainder[stage] <= second_step[stage-1][DW-1:0];
        bits[stage] <= {bits[stage-1][QW-3:0], first_step[stage-1][DW], second_step[stage-1][DW]};
        divisor_stage[stage] <= divisor_stage[stage-1];
      end
      quotient <= (divisor_stage[STAGES-1] != '0) ? {bits[STAGES-1][QW-3:0], first_step[STAGES-1][DW], second_step[STAGES-1][DW]} : '0;
      divisor_out <= divisor_stage[STAGES-1];
    end
  end

endmodule
