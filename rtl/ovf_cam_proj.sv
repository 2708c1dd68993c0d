// Projection of a height pixel into the camera window. The three depth products P_i are
// formed from nine multipliers at p1 and summed in two adder stages, the range checks
// run on the sums at p5, and the window coordinates u6 and v6 come out at p13 as the
// products of U8 and V8 with the reciprocal of W. Every suffix _pN names the stage.
module ovf_cam_proj (
  input  logic               clk,
  input  logic               rst_n,

  // pixel and selected set at p1
  input  logic               in_ok,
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

  // depth products
  logic signed [27:0] product_x [3];
  logic signed [31:0] product_y [3];
  logic signed [31:0] product_height [3];
  logic signed [31:0] const_p2 [3];
  logic signed [31:0] const_p3 [3];
  logic signed [32:0] sum_xy_p4 [3];
  logic signed [32:0] sum_hc_p4 [3];
  // P_0 and P_1 drop their low 8 bits, P_2 keeps its low 17
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] depth_p5 [3];
  /* verilator lint_on UNUSEDSIGNAL */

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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        const_p2[i] <= '0;
        const_p3[i] <= '0;
        sum_xy_p4[i] <= '0;
        sum_hc_p4[i] <= '0;
        depth_p5[i] <= '0;
      end else begin
        const_p2[i] <= coef_const[i];
        const_p3[i] <= const_p2[i];
        sum_xy_p4[i] <= 33'(product_x[i]) + 33'(product_y[i]);
        sum_hc_p4[i] <= 33'(product_height[i]) + 33'(const_p3[i]);
        depth_p5[i] <= 34'(sum_xy_p4[i]) + 34'(sum_hc_p4[i]);
      end
    end
  end

  // range checks
  logic w_ok;
  logic u8_ok;
  logic v8_ok;

  assign w_ok = (depth_p5[2][33:17] == '0) & depth_p5[2][16];
  assign u8_ok = (depth_p5[0][33:25] == '0) | (depth_p5[0][33:25] == '1);
  assign v8_ok = (depth_p5[1][33:25] == '0) | (depth_p5[1][33:25] == '1);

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
  logic [17:0] r1_p11;

  ovf_cam_recip u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .divisor    (depth_p5[2][16:0]),
    .reciprocal (r1_p11)
  );

  // U8 and V8 wait for the reciprocal
  logic signed [17:0] u8_pipe [6:11];
  logic signed [17:0] v8_pipe [6:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 6; k <= 11; k++) begin
        u8_pipe[k] <= '0;
        v8_pipe[k] <= '0;
      end
    end else begin
      u8_pipe[6] <= depth_p5[0][25:8];
      v8_pipe[6] <= depth_p5[1][25:8];
      for (int k = 7; k <= 11; k++) begin
        u8_pipe[k] <= u8_pipe[k-1];
        v8_pipe[k] <= v8_pipe[k-1];
      end
    end
  end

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
