// Bilinear interpolation of the footprint: top and bottom along u, then the two along v
module ovf_cam_interp (
  input  logic        clk,
  input  logic        rst_n,

  // footprint at p17
  input  logic        in_ok,
  input  logic [5:0]  fu,
  input  logic [5:0]  fv,
  input  logic [15:0] p00,
  input  logic [15:0] p01,
  input  logic [15:0] p10,
  input  logic [15:0] p11,

  // sample at p23
  output logic        smp_ok,
  output logic [15:0] smp_value
);

  // along u
  logic [15:0] top_p20;
  logic [15:0] bottom_p20;

  ovf_lerp u_lerp_top (
    .clk      (clk),
    .rst_n    (rst_n),
    .keep     (in_ok),
    .a        (p00),
    .b        (p01),
    .fraction (fu),
    .result   (top_p20)
  );

  ovf_lerp u_lerp_bottom (
    .clk      (clk),
    .rst_n    (rst_n),
    .keep     (in_ok),
    .a        (p10),
    .b        (p11),
    .fraction (fu),
    .result   (bottom_p20)
  );

  // fv and ok wait for the first lerps
  logic [5:0]   fv_pipe [18:20];
  logic [23:18] ok_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 18; k <= 20; k++) begin
        fv_pipe[k] <= '0;
      end
      ok_pipe <= '0;
    end else begin
      fv_pipe[18] <= fv;
      fv_pipe[19] <= fv_pipe[18];
      fv_pipe[20] <= fv_pipe[19];
      ok_pipe <= {ok_pipe[22:18], in_ok};
    end
  end

  // along v
  ovf_lerp u_lerp_vertical (
    .clk      (clk),
    .rst_n    (rst_n),
    .keep     (ok_pipe[20]),
    .a        (top_p20),
    .b        (bottom_p20),
    .fraction (fv_pipe[20]),
    .result   (smp_value)
  );

  assign smp_ok = ok_pipe[23];

endmodule
