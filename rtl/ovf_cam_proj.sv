// Projection of a height pixel into the camera window. The x and y terms of the depth sums P_i
// arrive at p2, and only the three height products are formed here, from the selected set at
// p1. Each sum is added in two halves at p4, bits 16:0 with their carry and the upper bits, and
// completed at p5. The reciprocal of W starts from the lower half of P_2 at p4, the range checks
// run at p5, and the window coordinates u6 and v6 leave the products of U8 and V8 with the
// reciprocal at p12 and are presented at p13. Every suffix _pN names the stage.
module ovf_cam_proj (
  input  logic               clk,
  input  logic               rst_n,

  // pixel check, height and height coefficients at p1
  input  logic               in_ok,
  input  logic [15:0]        height,
  input  logic signed [15:0] coef_height [3],

  // m0 * x + m1 * y + m3 at p2
  input  logic signed [33:0] depth_xy [3],

  // window coordinates at p13, scale 2^-6
  output logic               out_ok,
  output logic signed [16:0] u6,
  output logic signed [16:0] v6
);

  // height products at p3
  logic signed [31:0] product_height [3];
  logic [33:0]        depth_xy_p3 [3];

  // sums in two halves, P_i[16:0] at p4 and P_i[33:17] at p5
  logic [16:0]        lower_p4 [3];
  logic               lower_carry_p4 [3];
  logic [16:0]        upper_p4 [3];
  logic [16:0]        upper [3];

  for (genvar i = 0; i < 3; i++) begin : g_row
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

    logic [17:0] lower_sum;

    assign lower_sum = 18'(depth_xy_p3[i][16:0]) + 18'(product_height[i][16:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        depth_xy_p3[i] <= '0;
        lower_p4[i] <= '0;
        lower_carry_p4[i] <= 1'b0;
        upper_p4[i] <= '0;
      end else begin
        depth_xy_p3[i] <= depth_xy[i];
        lower_p4[i] <= lower_sum[16:0];
        lower_carry_p4[i] <= lower_sum[17];
        upper_p4[i] <= depth_xy_p3[i][33:17] + 17'($signed(product_height[i][31:17]));
      end
    end

    assign upper[i] = upper_p4[i] + 17'(lower_carry_p4[i]);
  end

  // U8 and V8 leave the sums at p5, with the bits that the range checks need
  logic signed [17:0] u8_pipe [5:10];
  logic signed [17:0] v8_pipe [5:10];
  logic [8:0]         u_range_p5;
  logic [8:0]         v_range_p5;
  logic [17:0]        w_range_p5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 5; k <= 10; k++) begin
        u8_pipe[k] <= '0;
        v8_pipe[k] <= '0;
      end
      u_range_p5 <= '0;
      v_range_p5 <= '0;
      w_range_p5 <= '0;
    end else begin
      u8_pipe[5] <= {upper[0][8:0], lower_p4[0][16:8]};
      v8_pipe[5] <= {upper[1][8:0], lower_p4[1][16:8]};
      for (int k = 6; k <= 10; k++) begin
        u8_pipe[k] <= u8_pipe[k-1];
        v8_pipe[k] <= v8_pipe[k-1];
      end
      u_range_p5 <= upper[0][16:8];
      v_range_p5 <= upper[1][16:8];
      w_range_p5 <= {upper[2], lower_p4[2][16]};
    end
  end

  // range checks on P_0[33:25], P_1[33:25] and P_2[33:16]
  logic w_ok;
  logic u8_ok;
  logic v8_ok;

  assign w_ok = w_range_p5 == 18'd1;
  assign u8_ok = (u_range_p5 == '0) | (u_range_p5 == '1);
  assign v8_ok = (v_range_p5 == '0) | (v_range_p5 == '1);

  logic [13:2] ok_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ok_pipe <= '0;
    end else begin
      ok_pipe[2] <= in_ok;
      ok_pipe[5:3] <= ok_pipe[4:2];
      ok_pipe[6] <= ok_pipe[5] & w_ok & u8_ok & v8_ok;
      ok_pipe[13:7] <= ok_pipe[12:6];
    end
  end

  assign out_ok = ok_pipe[13];

  // reciprocal of W
  logic [17:0] r1_p10;

  ovf_cam_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .divisor    (lower_p4[2]),
    .reciprocal (r1_p10)
  );

  // coordinate products, shifted right by 19
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_u_p12;
  logic signed [35:0] product_v_p12;
  /* verilator lint_on UNUSEDSIGNAL */

  ovf_mul #(
    .A_WIDTH  (18),
    .B_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_mul_u (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (u8_pipe[10]),
    .b     (r1_p10),
    .p     (product_u_p12)
  );

  ovf_mul #(
    .A_WIDTH  (18),
    .B_WIDTH  (18),
    .A_SIGNED (1'b1),
    .B_SIGNED (1'b0)
  ) u_mul_v (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (v8_pipe[10]),
    .b     (r1_p10),
    .p     (product_v_p12)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u6 <= '0;
      v6 <= '0;
    end else begin
      u6 <= product_u_p12[35:19];
      v6 <= product_v_p12[35:19];
    end
  end

endmodule
