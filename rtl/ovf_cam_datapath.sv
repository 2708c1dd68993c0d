// Core-clock datapath of the camera partition. A fed pixel at p0 selects the coefficient
// set whose span holds its x and steps the x and y terms of the depth sums, and the pixel is
// projected into the camera window (p1 to p13). Its 2x2 footprint is read from the four banks
// (address at p14, data at p16) and interpolated, and the sample is presented at p23. The
// pipeline never stalls, and the markers that window control needs travel with the pixel up to
// the bank read.
module ovf_cam_datapath #(
  parameter int COEF_SETS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // pixel at p0
  input  logic        p0_valid,
  input  logic [7:0]  p0_x,
  input  logic [11:0] p0_y,
  input  logic [15:0] p0_height,
  input  logic        p0_first,
  input  logic        p0_last,

  // window control at p1
  input  logic        win_row_ok,
  // only the low four bits of the count select a slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  win_head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        commit_idle,

  // configuration bus
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_commit,
  output logic        cfg_pending,

  // bank read ports: e0, e1, o0, o1
  output logic [3:0]  rd_men,
  output logic [8:0]  rd_addr_e0,
  output logic [8:0]  rd_addr_e1,
  output logic [8:0]  rd_addr_o0,
  output logic [8:0]  rd_addr_o1,
  input  logic [31:0] rd_data_e0,
  input  logic [31:0] rd_data_e1,
  input  logic [31:0] rd_data_o0,
  input  logic [31:0] rd_data_o1,

  // read markers
  output logic        rd_valid,
  output logic        rd_row_end,
  output logic        rd_strip_end,
  output logic        rd_sync,
  output logic        pipe_sync_busy,
  output logic        pipe_busy,

  // samples
  output logic        smp_valid,
  output logic [15:0] smp_value,
  output logic        smp_ok
);

  // The address registers are p14 and the macros sample them at the end of that cycle,
  // so the markers of a read are presented at p15.
  localparam int READ_STAGE = 14;
  localparam int LAST_STAGE = 23;

  // p1, held while no pixel arrives to keep the pipeline quiet
  logic [7:0]  x_p1;
  logic [15:0] height_p1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_p1 <= '0;
      height_p1 <= '0;
    end else if (p0_valid) begin
      x_p1 <= p0_x;
      height_p1 <= p0_height;
    end
  end

  // markers
  logic [LAST_STAGE:1]      valid_pipe;
  logic [READ_STAGE+1:1]    last_pipe;
  logic [READ_STAGE+1:2]    sync_pipe;
  logic [READ_STAGE+1:2]    row_end_pipe;
  logic [3:0]               head_pipe [2:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      last_pipe <= '0;
      sync_pipe <= '0;
      row_end_pipe <= '0;
      for (int k = 2; k <= 13; k++) begin
        head_pipe[k] <= '0;
      end
    end else begin
      valid_pipe <= {valid_pipe[LAST_STAGE-1:1], p0_valid};
      last_pipe <= {last_pipe[READ_STAGE:1], p0_valid & p0_last};
      sync_pipe <= {sync_pipe[READ_STAGE:2], valid_pipe[1] & win_row_ok};
      row_end_pipe <= {row_end_pipe[READ_STAGE:2], valid_pipe[1] & (x_p1 == 8'd255)};
      head_pipe[2] <= win_head[3:0];
      for (int k = 3; k <= 13; k++) begin
        head_pipe[k] <= head_pipe[k-1];
      end
    end
  end

  assign rd_valid = valid_pipe[READ_STAGE+1];
  assign rd_row_end = row_end_pipe[READ_STAGE+1];
  assign rd_strip_end = last_pipe[READ_STAGE+1];
  assign rd_sync = sync_pipe[READ_STAGE+1];
  assign pipe_sync_busy = (valid_pipe[1] & win_row_ok) | (sync_pipe[READ_STAGE:2] != '0);
  assign pipe_busy = valid_pipe[READ_STAGE:1] != '0;
  assign smp_valid = valid_pipe[LAST_STAGE];

  // coefficients
  logic               span_ok;
  logic signed [15:0] coef_height [3];
  logic signed [33:0] depth_xy [3];

  ovf_cam_coef #(
    .COEF_SETS (COEF_SETS)
  ) u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_commit  (cfg_commit),
    .cfg_pending (cfg_pending),
    .p0_valid    (p0_valid),
    .p0_first    (p0_first),
    .commit_idle (commit_idle),
    .p0_x        (p0_x),
    .p0_y        (p0_y),
    .span_ok     (span_ok),
    .coef_height (coef_height),
    .depth_xy    (depth_xy)
  );

  // projection
  logic               proj_ok_p13;
  logic signed [16:0] u6_p13;
  logic signed [16:0] v6_p13;

  ovf_cam_proj u_proj (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_ok       (valid_pipe[1] & win_row_ok & span_ok),
    .height      (height_p1),
    .coef_height (coef_height),
    .depth_xy    (depth_xy),
    .out_ok      (proj_ok_p13),
    .u6          (u6_p13),
    .v6          (v6_p13)
  );

  // gather
  logic        gather_ok_p17;
  logic [5:0]  fu_p17;
  logic [5:0]  fv_p17;
  logic [15:0] p00_p17;
  logic [15:0] p01_p17;
  logic [15:0] p10_p17;
  logic [15:0] p11_p17;

  ovf_cam_gather u_gather (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_ok      (proj_ok_p13),
    .u6         (u6_p13),
    .v6         (v6_p13),
    .head       (head_pipe[13]),
    .rd_men     (rd_men),
    .rd_addr_e0 (rd_addr_e0),
    .rd_addr_e1 (rd_addr_e1),
    .rd_addr_o0 (rd_addr_o0),
    .rd_addr_o1 (rd_addr_o1),
    .rd_data_e0 (rd_data_e0),
    .rd_data_e1 (rd_data_e1),
    .rd_data_o0 (rd_data_o0),
    .rd_data_o1 (rd_data_o1),
    .out_ok     (gather_ok_p17),
    .fu         (fu_p17),
    .fv         (fv_p17),
    .p00        (p00_p17),
    .p01        (p01_p17),
    .p10        (p10_p17),
    .p11        (p11_p17)
  );

  // interpolation
  ovf_cam_interp u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_ok     (gather_ok_p17),
    .fu        (fu_p17),
    .fv        (fv_p17),
    .p00       (p00_p17),
    .p01       (p01_p17),
    .p10       (p10_p17),
    .p11       (p11_p17),
    .smp_ok    (smp_ok),
    .smp_value (smp_value)
  );

endmodule
