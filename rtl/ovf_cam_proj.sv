// Projection of a height pixel into the camera window. The nine products of the depth sums
// P_i are formed from the pixel and the selected set at p2, and each sum is added in two
// halves: bits 16:0 with their carry into p5, the upper bits into p6. The reciprocal of W
// starts from the lower half of P_2 at p5, the range checks run at p6, and the window
// coordinates u6 and v6 come out at p13 as the products of U8 and V8 with the reciprocal.
// Every suffix _pN names the stage.
module ovf_cam_proj (
  input  logic               clk,
  input  logic               rst_n,

  // pixel check at p1
  input  logic               in_ok,

  // pixel and selected set at p2
  input  logic [7:0]         x,
  input  logic [11:0]        y,
  input  logic [15:0]        height,
  input  logic signed [19:0] coef_x [3],
  input  logic signed [19:0] coef_y [3],
  input  logic signed [15:0] coef_height [3],
  input  logic signed [31:0] coef_const [3],

  // window coordinates at p13, scale 2^-6
  output logic               out_ok,
  output logic signed [16:0] u6,
  output logic signed [16:0] v6
);

  // depth products at p4
  logic signed [27:0] product_x [3];
  logic signed [31:0] product_y [3];
  logic signed [31:0] product_height [3];
  logic signed [31:0] const_p3 [3];
  logic signed [31:0] const_p4 [3];

  // sums in two halves, P_i[16:0] at p5 and P_i[33:17] at p6
  logic [16:0]        lower_p5 [3];
  logic [1:0]         lower_carry_p5 [3];
  logic [16:0]        upper_xy_p5 [3];
  logic [16:0]        upper_hc_p5 [3];
  logic [16:0]        upper [3];

  for (genvar i = 0; i < 3; i++) begin : g_row
    ovf_mul #(
      .A_WIDTH  (20),
      .B_WIDTH  (8),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_mul_x (
      .clk   (clk),
      .rst_n (rst_n),
      .a     (coef_x[i]),
      .b     (x),
      .p     (product_x[i])
    );

    ovf_mul #(
      .A_WIDTH  (20),
      .B_WIDTH  (12),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_mul_y (
      .clk   (clk),
      .rst_n (rst_n),
      .a     (coef_y[i]),
      .b     (y),
      .p     (product_y[i])
    );

    ovf_mul #(
      .A_WIDTH  (16),
      .B_WIDTH  (16),
      .A_SIGNED (1'b1),
      .B_SIGNED (1'b0)
    ) u_mul_height (
      .clk   (clk),
      .rst_n (rst_n),
      .a     (coef_height[i]),
      .b     (height),
      .p     (product_height[i])
    );

    // Each term splits at bit 17 into an unsigned lower part and a signed upper part,
    // and the lower parts of the four terms carry at most 3 into the upper sum.
    logic [18:0] lower_sum;

    assign lower_sum = 19'(product_x[i][16:0]) + 19'(product_y[i][16:0])
                     + 19'(product_height[i][16:0]) + 19'(const_p4[i][16:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        const_p3[i] <= '0;
        const_p4[i] <= '0;
        lower_p5[i] <= '0;
        lower_carry_p5[i] <= '0;
        upper_xy_p5[i] <= '0;
        upper_hc_p5[i] <= '0;
      end else begin
        const_p3[i] <= coef_const[i];
        const_p4[i] <= const_p3[i];
        lower_p5[i] <= lower_sum[16:0];
        lower_carry_p5[i] <= lower_sum[18:17];
        upper_xy_p5[i] <= 17'($signed(product_x[i][27:17])) + 17'($signed(product_y[i][31:17]));
        upper_hc_p5[i] <= 17'($signed(product_height[i][31:17])) + 17'($signed(const_p4[i][31:17]));
      end
    end

    assign upper[i] = upper_xy_p5[i] + upper_hc_p5[i] + 17'(lower_carry_p5[i]);
  end

  // U8 and V8 leave the sums at p6, with the bits that the range checks need
  logic signed [17:0] u8_pipe [6:11];
  logic signed [17:0] v8_pipe [6:11];
  logic [8:0]         u_range_p6;
  logic [8:0]         v_range_p6;
  logic [17:0]        w_range_p6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 6; k <= 11; k++) begin
        u8_pipe[k] <= '0;
        v8_pipe[k] <= '0;
      end
      u_range_p6 <= '0;
      v_range_p6 <= '0;
      w_range_p6 <= '0;
    end else begin
      u8_pipe[6] <= {upper[0][8:0], lower_p5[0][16:8]};
      v8_pipe[6] <= {upper[1][8:0], lower_p5[1][16:8]};
      for (int k = 7; k <= 11; k++) begin
        u8_pipe[k] <= u8_pipe[k-1];
        v8_pipe[k] <= v8_pipe[k-1];
      end
      u_range_p6 <= upper[0][16:8];
      v_range_p6 <= upper[1][16:8];
      w_range_p6 <= {upper[2], lower_p5[2][16]};
    end
  end

  // range checks on P_0[33:25], P_1[33:25] and P_2[33:16]
  logic w_ok;
  logic u8_ok;
  logic v8_ok;

  assign w_ok = w_range_p6 == 18'd1;
  assign u8_ok = (u_range_p6 == '0) | (u_range_p6 == '1);
  assign v8_ok = (v_range_p6 == '0) | (v_range_p6 == '1);

  logic [13:2] ok_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ok_pipe <= '0;
    end else begin
      ok_pipe[2] <= in_ok;
      ok_pipe[6:3] <= ok_pipe[5:2];
      ok_pipe[7] <= ok_pipe[6] & w_ok & u8_ok & v8_ok;
      ok_pipe[13:8] <= ok_pipe[12:7];
    end
  end

  assign out_ok = ok_pipe[13];

  // reciprocal of W
  logic [17:0] r1_p11;

  ovf_cam_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .divisor    (lower_p5[2]),
    .reciprocal (r1_p11)
  );

  // coordinate products, shifted right by 19
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_u_p13;
  logic signed [35:0] product_v_p13;
  /* verilator lint_on UNUSEDSIGNAL */

  ovf_mul #(
    .A_WIDTH  (18),
    .B_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_mul_u (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (u8_pipe[11]),
    .b     (r1_p11),
    .p     (product_u_p13)
  );

  ovf_mul #(
    .A_WIDTH  (18),
    .B_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_mul_v (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (v8_pipe[11]),
    .b     (r1_p11),
    .p     (product_v_p13)
  );

  assign u6 = product_u_p13[35:19];
  assign v6 = product_v_p13[35:19];

endmodule
