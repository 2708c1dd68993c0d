// Surface normal of the fed pixel in Q0.9, from central differences of three height rows.
// Heights arrive one pixel a cycle, so h(x+1, y) is taken from the next cycle. The differences
// and S are shifted right together until they fit in eleven bits, their squares are summed into q,
// and the reciprocal square root of q scales (-dx, -dy, S) into the clamped normal. The normal then
// waits for the samples of its pixel and leaves 25 cycles after the pixel's heights.
module ovf_top_normal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        norm_s,

  // pixel x at cycle n, pixel x+1 at cycle n+1
  input  logic [7:0]         column,
  input  logic [15:0]        height_up,
  input  logic [15:0]        height_mid,
  input  logic [15:0]        height_down,

  // cycle n+25
  output logic signed [9:0]  normal_x,
  output logic signed [9:0]  normal_y,
  output logic [8:0]         normal_z
);

  // Pixel, left neighbour and vertical difference
  logic               first_column;
  logic               last_column;
  logic [15:0]        centre_height;
  logic [15:0]        left_height;
  logic signed [16:0] vertical;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column <= 1'b0;
      last_column <= 1'b0;
      centre_height <= '0;
      left_height <= '0;
      vertical <= '0;
    end else begin
      first_column <= (column == 8'd0);
      last_column <= (column == 8'd255);
      centre_height <= height_mid;
      left_height <= centre_height;
      vertical <= $signed({1'b0, height_down}) - $signed({1'b0, height_up});
    end
  end

  // Differences, edges replicated
  logic [15:0] left;
  logic [15:0] right;

  assign left = first_column ? centre_height : left_height;
  assign right = last_column ? centre_height : height_mid;

  logic signed [16:0] dx;
  logic signed [16:0] dy;
  logic [15:0]        scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx <= '0;
      dy <= '0;
      scale <= '0;
    end else begin
      dx <= $signed({1'b0, right}) - $signed({1'b0, left});
      dy <= vertical;
      scale <= norm_s;
    end
  end

  // Block shift
  // The bit length of max(|dx|, |dy|, S) is that of the three OR-ed together.
  function automatic logic [15:0] magnitude(input logic signed [16:0] value);
    magnitude = 16'(value[16] ? -value : value);
  endfunction

  logic [15:0] largest;
  logic [2:0]  shift_amount;

  assign largest = magnitude(dx) | magnitude(dy) | scale;

  always_comb begin
    shift_amount = 3'd0;
    for (int bit_index = 10; bit_index < 16; bit_index++) begin
      if (largest[bit_index]) begin
        shift_amount = 3'(bit_index - 9);
      end
    end
  end

  logic [2:0]         shift_3;
  logic signed [16:0] dx_3;
  logic signed [16:0] dy_3;
  logic [15:0]        scale_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_3 <= '0;
      dx_3 <= '0;
      dy_3 <= '0;
      scale_3 <= '0;
    end else begin
      shift_3 <= shift_amount;
      dx_3 <= dx;
      dy_3 <= dy;
      scale_3 <= scale;
    end
  end

  // Scaled differences, each in [-1024, 1023]
  logic signed [10:0] dx_scaled;
  logic signed [10:0] dy_scaled;
  logic [9:0]         scale_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_scaled <= '0;
      dy_scaled <= '0;
      scale_scaled <= '0;
    end else begin
      dx_scaled <= 11'(dx_3 >>> shift_3);
      dy_scaled <= 11'(dy_3 >>> shift_3);
      scale_scaled <= 10'(scale_3 >> shift_3);
    end
  end

  // q = dxs^2 + dys^2 + ss^2
  // Three eleven-bit squares and their sum form one tree, which meets the clock in one stage.
  logic [21:0] q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= 22'(dx_scaled * dx_scaled) + 22'(dy_scaled * dy_scaled) + 22'(scale_scaled * scale_scaled);
    end
  end

  // Reciprocal square root
  logic [11:0] r1;
  logic [3:0]  k;

  ovf_rsqrt u_rsqrt (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (q),
    .r1    (r1),
    .k     (k)
  );

  // Scaled differences wait for r1
  localparam int SLOPE_DELAY = 5;

  logic [SLOPE_DELAY-1:0][10:0] dx_pipe;
  logic [SLOPE_DELAY-1:0][10:0] dy_pipe;
  logic [SLOPE_DELAY-1:0][9:0]  scale_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dx_pipe <= '0;
      dy_pipe <= '0;
      scale_pipe <= '0;
    end else begin
      dx_pipe <= {dx_pipe[SLOPE_DELAY-2:0], dx_scaled};
      dy_pipe <= {dy_pipe[SLOPE_DELAY-2:0], dy_scaled};
      scale_pipe <= {scale_pipe[SLOPE_DELAY-2:0], scale_scaled};
    end
  end

  // Products with r1
  // -d * r1 is formed as ~d * r1 + r1, so that the negation joins the product's tree.
  logic signed [10:0] dx_inverted;
  logic signed [10:0] dy_inverted;
  logic signed [12:0] r1_signed;

  assign dx_inverted = ~dx_pipe[SLOPE_DELAY-1];
  assign dy_inverted = ~dy_pipe[SLOPE_DELAY-1];
  assign r1_signed = $signed({1'b0, r1});

  logic signed [22:0] product_x;
  logic signed [22:0] product_y;
  logic [21:0]        product_z;
  logic [3:0]         shift_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= '0;
      product_y <= '0;
      product_z <= '0;
      shift_back <= '0;
    end else begin
      product_x <= 23'(dx_inverted * r1_signed) + 23'(r1_signed);
      product_y <= 23'(dy_inverted * r1_signed) + 23'(r1_signed);
      product_z <= 22'(scale_pipe[SLOPE_DELAY-1]) * 22'(r1);
      shift_back <= 4'd13 - k;
    end
  end

  // Scale back and clamp to [-511, 511]
  // For every q the scaled values lie in [-513, 512], so eleven bits of them are kept. z is
  // never negative, since S and r1 are not.
  logic signed [10:0] scaled_x;
  logic signed [10:0] scaled_y;
  logic [9:0]         scaled_z;

  assign scaled_x = 11'(product_x >>> shift_back);
  assign scaled_y = 11'(product_y >>> shift_back);
  assign scaled_z = 10'(product_z >> shift_back);

  function automatic logic [9:0] clamp_signed(input logic signed [10:0] value);
    logic high;
    logic low;
    high = (value > 11'sd511);
    low = (value < -11'sd511);
    clamp_signed = high ? 10'sd511 : (low ? -10'sd511 : value[9:0]);
  endfunction

  logic signed [9:0] clamped_x;
  logic signed [9:0] clamped_y;
  logic [8:0]        clamped_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped_x <= '0;
      clamped_y <= '0;
      clamped_z <= '0;
    end else begin
      clamped_x <= clamp_signed(scaled_x);
      clamped_y <= clamp_signed(scaled_y);
      clamped_z <= scaled_z[9] ? 9'd511 : scaled_z[8:0];
    end
  end

  // Normal waits for the samples
  localparam int NORMAL_DELAY = 14;

  logic [NORMAL_DELAY-1:0][9:0] normal_x_pipe;
  logic [NORMAL_DELAY-1:0][9:0] normal_y_pipe;
  logic [NORMAL_DELAY-1:0][8:0] normal_z_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_x_pipe <= '0;
      normal_y_pipe <= '0;
      normal_z_pipe <= '0;
    end else begin
      normal_x_pipe <= {normal_x_pipe[NORMAL_DELAY-2:0], clamped_x};
      normal_y_pipe <= {normal_y_pipe[NORMAL_DELAY-2:0], clamped_y};
      normal_z_pipe <= {normal_z_pipe[NORMAL_DELAY-2:0], clamped_z};
    end
  end

  assign normal_x = normal_x_pipe[NORMAL_DELAY-1];
  assign normal_y = normal_y_pipe[NORMAL_DELAY-1];
  assign normal_z = normal_z_pipe[NORMAL_DELAY-1];

endmodule
