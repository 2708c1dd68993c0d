// Linear interpolation a + (((b - a) * f + 32) >> 6) in three stages, 0 unless keep
module ovf_lerp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [5:0]  fraction,
  output logic [15:0] result
);

  // difference
  logic signed [16:0] difference_1;
  logic [15:0]        a_1;
  logic [5:0]         fraction_1;
  logic               keep_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_1 <= '0;
      a_1 <= '0;
      fraction_1 <= '0;
      keep_1 <= 1'b0;
    end else begin
      difference_1 <= $signed({1'b0, b}) - $signed({1'b0, a});
      a_1 <= a;
      fraction_1 <= fraction;
      keep_1 <= keep;
    end
  end

  // The product has only six partial products, so it is written inline and takes one
  // stage together with the rounding constant.
  logic signed [22:0] scaled_2;
  logic [15:0]        a_2;
  logic               keep_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_2 <= '0;
      a_2 <= '0;
      keep_2 <= 1'b0;
    end else begin
      scaled_2 <= 23'(difference_1 * $signed({1'b0, fraction_1})) + 23'sd32;
      a_2 <= a_1;
      keep_2 <= keep_1;
    end
  end

  // sum, which lies between a and b
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = $signed({2'b0, a_2}) + 18'(scaled_2 >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= keep_2 ? sum[15:0] : '0;
    end
  end

endmodule
