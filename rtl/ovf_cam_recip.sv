// Reciprocal of W = D / 2^16: a seed from D[15:9] and one Newton step, r1 six cycles after D
module ovf_cam_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [16:0] divisor,
  output logic [17:0] reciprocal
);

  // seed table, 2^17 over the middle of each index interval, rounded
  typedef logic [127:0][16:0] seed_table_t;

  function automatic seed_table_t seed_table();
    for (int k = 0; k < 128; k++) begin
      seed_table[k] = 17'(((1 << 25) + 128 + k) / (257 + 2 * k));
    end
  endfunction

  localparam seed_table_t SEED = seed_table();

  // seed
  logic [16:0] divisor_1;
  logic [16:0] r0_pipe [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_1 <= '0;
      for (int k = 1; k <= 4; k++) begin
        r0_pipe[k] <= '0;
      end
    end else begin
      divisor_1 <= divisor;
      r0_pipe[1] <= SEED[divisor[15:9]];
      for (int k = 2; k <= 4; k++) begin
        r0_pipe[k] <= r0_pipe[k-1];
      end
    end
  end

  // e = (D * r0) >> 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] product_e_3;
  /* verilator lint_on UNUSEDSIGNAL */

  ovf_mul #(
    .A_WIDTH  (17),
    .B_WIDTH  (17),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_mul_e (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (divisor_1),
    .b     (r0_pipe[1]),
    .p     (product_e_3)
  );

  // t = 2^18 - e, below 2^18 because e is never 0 for a valid W
  logic [17:0] t_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_4 <= '0;
    end else begin
      t_4 <= -product_e_3[33:16];
    end
  end

  // r1 = (r0 * t) >> 17
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] product_r1_6;
  /* verilator lint_on UNUSEDSIGNAL */

  ovf_mul #(
    .A_WIDTH  (17),
    .B_WIDTH  (18),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0)
  ) u_mul_r1 (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (r0_pipe[4]),
    .b     (t_4),
    .p     (product_r1_6)
  );

  assign reciprocal = product_r1_6[34:17];

endmodule
