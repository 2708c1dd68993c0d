// Facing weights: the dot product of the normal with each camera's view direction, in Q0.10.
// The view registers are used to their top eleven bits. Each camera's three 10x11 products are
// summed in one tree, and the sum is shifted by 8, clamped and held to the floor W_FLOOR in the
// following stage.
module ovf_top_weight (
  input  logic               clk,
  input  logic               rst_n,

  // cycle n
  input  logic signed [9:0]  normal_x,
  input  logic signed [9:0]  normal_y,
  input  logic [8:0]         normal_z,

  // smallest weight kept, Q0.10
  input  logic [9:0]         w_floor,

  // camera c in bits 16c+15:16c, Q1.14
  input  logic [63:0]        view_x,
  input  logic [63:0]        view_y,
  input  logic [63:0]        view_z,

  // cycle n+2, camera c in weight[c]
  output logic [3:0][9:0]    weight
);

  // View directions, Q1.9
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0] view_x_camera;
  logic [3:0][15:0] view_y_camera;
  logic [3:0][15:0] view_z_camera;
  /* verilator lint_on UNUSEDSIGNAL */

  assign view_x_camera = view_x;
  assign view_y_camera = view_y;
  assign view_z_camera = view_z;

  // Dot products
  // The products and their sum meet the clock in one stage, by the synthesis estimate.
  logic signed [9:0] normal_z_signed;

  assign normal_z_signed = $signed({1'b0, normal_z});

  // dot >> 8 lies in [-6132, 6130], so fourteen bits hold it.
  logic [3:0][13:0] dot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot <= '0;
    end else begin
      for (int camera = 0; camera < 4; camera++) begin
        dot[camera] <= 14'((22'(normal_x * $signed(view_x_camera[camera][15:5]))
                          + 22'(normal_y * $signed(view_y_camera[camera][15:5]))
                          + 22'(normal_z_signed * $signed(view_z_camera[camera][15:5]))) >>> 8);
      end
    end
  end

  // w = clamp(dot >> 8, 0, 1023)
  function automatic logic [9:0] clamp_weight(input logic [13:0] value);
    logic negative;
    logic high;
    negative = value[13];
    high = (value[12:10] != 3'd0);
    clamp_weight = negative ? 10'd0 : (high ? 10'd1023 : value[9:0]);
  endfunction

  // a weight below the floor is dropped
  logic [3:0][9:0] clamped;

  always_comb begin
    for (int camera = 0; camera < 4; camera++) begin
      clamped[camera] = clamp_weight(dot[camera]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      for (int camera = 0; camera < 4; camera++) begin
        if (clamped[camera] < w_floor) begin
          weight[camera] <= '0;
        end else begin
          weight[camera] <= clamped[camera];
        end
      end
    end
  end

endmodule
