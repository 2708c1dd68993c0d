// Partner copy of a reset: asserts at once for this domain's own reset, but
// in step with the clock for the partner domain's reset. A register of this
// clock that is not on the partner's reset then never samples a half-cleared
// crossing. The partner's reset clears `held` at once, so one that comes and
// goes while the clock is stopped still reaches the output at the first two
// edges, and releases it at the third.
module ovf_rst_step (
  input  logic clk,
  input  logic own_rst_n,
  input  logic partner_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge partner_rst_n) begin
    if (!partner_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= held;
      stage2 <= stage1;
    end
  end

  // scan test drives the reset straight from the pins
  assign rst_out_n = test_mode ? (own_rst_n && partner_rst_n) : stage2;

endmodule
