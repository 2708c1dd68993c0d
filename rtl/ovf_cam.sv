// Camera partition: window, projection, gather and interpolation for one camera
module ovf_cam #(
  parameter int COEF_SETS = 1
) (
  // camera link (cam_clk)
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [63:0] cam_data,
  input  logic        cam_first,
  input  logic [1:0]  cam_strip,

  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // height feed
  input  logic        pix_valid,
  input  logic [7:0]  pix_x,
  input  logic [11:0] pix_y,
  input  logic [15:0] pix_height,
  input  logic        pix_first,
  input  logic        pix_last,
  input  logic        pix_pend,
  input  logic [1:0]  pix_strip,

  // window status
  output logic        win_ready,
  output logic        win_ahead,
  output logic        win_sync,
  output logic        win_lost,

  // samples
  output logic        smp_valid,
  output logic [15:0] smp_value,
  output logic        smp_ok,

  // configuration bus
  input  logic        cfg_enable,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_commit,
  output logic        cfg_pending,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_quiesce,
  output logic        bist_quiesce_ack,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [8:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_val,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // resets
  // Either side's reset and the BIST quiesce clear both sides of the camera
  // crossing. The camera side and the live report that it reads take them at
  // once, so a stopped clock still sees them. The rest of the core side takes
  // the camera reset and the quiesce in step with core_clk, so the core
  // registers that keep their values, such as the row decision, never sample
  // a half-cleared window. The quiesce is kept out of scan test, where its
  // register shifts.
  logic core_reset_n;
  logic cross_reset_in_n;
  logic cam_side_in_n;
  logic cross_core_reset_n;
  logic cross_send_reset_n;
  logic cross_cam_reset_n;
  logic bist_quiesce_q;

  ovf_rst_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  assign cam_side_in_n = cam_rst_n && (test_mode || !bist_quiesce_q);
  assign cross_reset_in_n = core_rst_n && cam_side_in_n;

  ovf_rst_step u_cross_core_reset (
    .clk           (core_clk),
    .own_rst_n     (core_rst_n),
    .partner_rst_n (cam_side_in_n),
    .test_mode     (test_mode),
    .rst_out_n     (cross_core_reset_n)
  );

  ovf_rst_sync u_cross_send_reset (
    .clk       (core_clk),
    .rst_in_n  (cross_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (cross_send_reset_n)
  );

  ovf_rst_sync u_cross_cam_reset (
    .clk       (cam_clk),
    .rst_in_n  (cross_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (cross_cam_reset_n)
  );

  // bank address and data, cleared only in step with cam_clk
  logic bank_reset_n;

  ovf_rst_step u_bank_reset (
    .clk           (cam_clk),
    .own_rst_n     (1'b1),
    .partner_rst_n (cross_reset_in_n),
    .test_mode     (test_mode),
    .rst_out_n     (bank_reset_n)
  );

  // input registers
  logic        p0_valid;
  logic [7:0]  p0_x;
  logic [11:0] p0_y;
  logic [15:0] p0_height;
  logic        p0_first;
  logic        p0_last;
  logic        p0_pend;
  logic [1:0]  p0_strip;
  logic        cfg_enable_q;
  logic        cfg_write_q;
  logic        cfg_read_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        cfg_commit_q;
  logic        bist_en_q;
  logic        bist_wr_q;
  logic        bist_rd_q;
  logic [8:0]  bist_addr_q;
  logic        bist_bg_q;
  logic        bist_val_q;
  logic        bist_clear_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      p0_valid <= 1'b0;
      p0_x <= '0;
      p0_y <= '0;
      p0_height <= '0;
      p0_first <= 1'b0;
      p0_last <= 1'b0;
      p0_pend <= 1'b0;
      p0_strip <= '0;
      cfg_enable_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_read_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      cfg_commit_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_quiesce_q <= 1'b0;
      bist_wr_q <= 1'b0;
      bist_rd_q <= 1'b0;
      bist_addr_q <= '0;
      bist_bg_q <= 1'b0;
      bist_val_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      p0_valid <= pix_valid;
      p0_x <= pix_x;
      p0_y <= pix_y;
      p0_height <= pix_height;
      p0_first <= pix_first;
      p0_last <= pix_last;
      p0_pend <= pix_pend;
      p0_strip <= pix_strip;
      cfg_enable_q <= cfg_enable;
      cfg_write_q <= cfg_write;
      cfg_read_q <= cfg_read;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      cfg_commit_q <= cfg_commit;
      bist_en_q <= bist_en;
      bist_quiesce_q <= bist_quiesce;
      bist_wr_q <= bist_wr;
      bist_rd_q <= bist_rd;
      bist_addr_q <= bist_addr;
      bist_bg_q <= bist_bg;
      bist_val_q <= bist_val;
      bist_clear_q <= bist_clear;
    end
  end

  // camera crossing
  logic        cam_live;
  logic        core_live;
  logic [5:0]  completed_gray;
  logic [5:0]  released_gray;
  logic        marker_req;
  logic        marker_ack;
  logic [1:0]  marker_strip;
  logic [5:0]  marker_base;

  // port A of the banks
  logic [3:0]  bank_men;
  logic [8:0]  bank_addr_e;
  logic [8:0]  bank_addr_o;
  logic [31:0] bank_din_e0;
  logic [31:0] bank_din_e1;
  logic [31:0] bank_din_o0;
  logic [31:0] bank_din_o1;

  ovf_cam_ingest u_ingest (
    .clk            (cam_clk),
    .rst_n          (cross_cam_reset_n),
    .bank_rst_n     (bank_reset_n),
    .cam_valid      (cam_valid),
    .cam_ready      (cam_ready),
    .cam_data       (cam_data),
    .cam_first      (cam_first),
    .cam_strip      (cam_strip),
    .core_live      (core_live),
    .released_gray  (released_gray),
    .marker_ack     (marker_ack),
    .cam_live       (cam_live),
    .completed_gray (completed_gray),
    .marker_req     (marker_req),
    .marker_strip   (marker_strip),
    .marker_base    (marker_base),
    .bank_men       (bank_men),
    .bank_addr_e    (bank_addr_e),
    .bank_addr_o    (bank_addr_o),
    .bank_din_e0    (bank_din_e0),
    .bank_din_e1    (bank_din_e1),
    .bank_din_o0    (bank_din_o0),
    .bank_din_o1    (bank_din_o1)
  );

  // window control
  logic       win_row_ok;
  logic [4:0] win_head;
  logic       rd_valid;
  logic       rd_row_end;
  logic       rd_strip_end;
  logic       rd_sync;
  logic       pipe_sync_busy;
  logic       pipe_busy;
  logic       commit_idle;

  ovf_cam_window u_window (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .cross_rst_n    (cross_core_reset_n),
    .send_rst_n     (cross_send_reset_n),
    .cam_live       (cam_live),
    .completed_gray (completed_gray),
    .marker_req     (marker_req),
    .marker_strip   (marker_strip),
    .marker_base    (marker_base),
    .core_live      (core_live),
    .released_gray  (released_gray),
    .marker_ack     (marker_ack),
    .quiesce        (bist_quiesce_q),
    .quiesce_ack    (bist_quiesce_ack),
    .enable         (cfg_enable_q),
    .p0_valid       (p0_valid),
    .p0_x           (p0_x),
    .p0_first       (p0_first),
    .p0_last        (p0_last),
    .p0_pend        (p0_pend),
    .p0_strip       (p0_strip),
    .row_ok         (win_row_ok),
    .row_head       (win_head),
    .rd_valid       (rd_valid),
    .rd_row_end     (rd_row_end),
    .rd_strip_end   (rd_strip_end),
    .rd_sync        (rd_sync),
    .pipe_sync_busy (pipe_sync_busy),
    .pipe_busy      (pipe_busy),
    .commit_idle    (commit_idle),
    .win_ready      (win_ready),
    .win_ahead      (win_ahead),
    .win_sync       (win_sync),
    .win_lost       (win_lost)
  );

  // projection, gather and interpolation
  logic [3:0]  rd_men;
  logic [8:0]  rd_addr_e0;
  logic [8:0]  rd_addr_e1;
  logic [8:0]  rd_addr_o0;
  logic [8:0]  rd_addr_o1;
  logic [31:0] rd_data_e0;
  logic [31:0] rd_data_e1;
  logic [31:0] rd_data_o0;
  logic [31:0] rd_data_o1;

  ovf_cam_datapath #(.COEF_SETS(COEF_SETS)) u_datapath (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .p0_valid       (p0_valid),
    .p0_x           (p0_x),
    .p0_y           (p0_y),
    .p0_height      (p0_height),
    .p0_first       (p0_first),
    .p0_last        (p0_last),
    .win_row_ok     (win_row_ok),
    .win_head       (win_head),
    .commit_idle    (commit_idle),
    .cfg_write      (cfg_write_q),
    .cfg_read       (cfg_read_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_wdata      (cfg_wdata_q),
    .cfg_rdata      (cfg_rdata),
    .cfg_commit     (cfg_commit_q),
    .cfg_pending    (cfg_pending),
    .rd_men         (rd_men),
    .rd_addr_e0     (rd_addr_e0),
    .rd_addr_e1     (rd_addr_e1),
    .rd_addr_o0     (rd_addr_o0),
    .rd_addr_o1     (rd_addr_o1),
    .rd_data_e0     (rd_data_e0),
    .rd_data_e1     (rd_data_e1),
    .rd_data_o0     (rd_data_o0),
    .rd_data_o1     (rd_data_o1),
    .rd_valid       (rd_valid),
    .rd_row_end     (rd_row_end),
    .rd_strip_end   (rd_strip_end),
    .rd_sync        (rd_sync),
    .pipe_sync_busy (pipe_sync_busy),
    .pipe_busy      (pipe_busy),
    .smp_valid      (smp_valid),
    .smp_value      (smp_value),
    .smp_ok         (smp_ok)
  );

  // BIST collars
  logic [3:0]  mem_bist_en;
  logic [3:0]  mem_a_men;
  logic [3:0]  mem_a_wen;
  logic [8:0]  mem_a_addr_e0;
  logic [8:0]  mem_a_addr_e1;
  logic [8:0]  mem_a_addr_o0;
  logic [8:0]  mem_a_addr_o1;
  logic [31:0] mem_a_din_e0;
  logic [31:0] mem_a_din_e1;
  logic [31:0] mem_a_din_o0;
  logic [31:0] mem_a_din_o1;
  logic [3:0]  mem_b_men;
  logic [3:0]  mem_b_ren;
  logic [8:0]  mem_b_addr_e0;
  logic [8:0]  mem_b_addr_e1;
  logic [8:0]  mem_b_addr_o0;
  logic [8:0]  mem_b_addr_o1;

  ovf_collar u_collar_e0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .bist_en     (bist_en_q),
    .bist_wr     (bist_wr_q),
    .bist_rd     (bist_rd_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_val    (bist_val_q),
    .bist_clear  (bist_clear_q),
    .mem_bist_en (mem_bist_en[0]),
    .mem_a_men   (mem_a_men[0]),
    .mem_a_wen   (mem_a_wen[0]),
    .mem_a_addr  (mem_a_addr_e0),
    .mem_a_din   (mem_a_din_e0),
    .mem_b_men   (mem_b_men[0]),
    .mem_b_ren   (mem_b_ren[0]),
    .mem_b_addr  (mem_b_addr_e0),
    .mem_b_dout  (rd_data_e0),
    .fail        (bist_fail[0])
  );

  ovf_collar u_collar_e1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .bist_en     (bist_en_q),
    .bist_wr     (bist_wr_q),
    .bist_rd     (bist_rd_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_val    (bist_val_q),
    .bist_clear  (bist_clear_q),
    .mem_bist_en (mem_bist_en[1]),
    .mem_a_men   (mem_a_men[1]),
    .mem_a_wen   (mem_a_wen[1]),
    .mem_a_addr  (mem_a_addr_e1),
    .mem_a_din   (mem_a_din_e1),
    .mem_b_men   (mem_b_men[1]),
    .mem_b_ren   (mem_b_ren[1]),
    .mem_b_addr  (mem_b_addr_e1),
    .mem_b_dout  (rd_data_e1),
    .fail        (bist_fail[1])
  );

  ovf_collar u_collar_o0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .bist_en     (bist_en_q),
    .bist_wr     (bist_wr_q),
    .bist_rd     (bist_rd_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_val    (bist_val_q),
    .bist_clear  (bist_clear_q),
    .mem_bist_en (mem_bist_en[2]),
    .mem_a_men   (mem_a_men[2]),
    .mem_a_wen   (mem_a_wen[2]),
    .mem_a_addr  (mem_a_addr_o0),
    .mem_a_din   (mem_a_din_o0),
    .mem_b_men   (mem_b_men[2]),
    .mem_b_ren   (mem_b_ren[2]),
    .mem_b_addr  (mem_b_addr_o0),
    .mem_b_dout  (rd_data_o0),
    .fail        (bist_fail[2])
  );

  ovf_collar u_collar_o1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .bist_en     (bist_en_q),
    .bist_wr     (bist_wr_q),
    .bist_rd     (bist_rd_q),
    .bist_addr   (bist_addr_q),
    .bist_bg     (bist_bg_q),
    .bist_val    (bist_val_q),
    .bist_clear  (bist_clear_q),
    .mem_bist_en (mem_bist_en[3]),
    .mem_a_men   (mem_a_men[3]),
    .mem_a_wen   (mem_a_wen[3]),
    .mem_a_addr  (mem_a_addr_o1),
    .mem_a_din   (mem_a_din_o1),
    .mem_b_men   (mem_b_men[3]),
    .mem_b_ren   (mem_b_ren[3]),
    .mem_b_addr  (mem_b_addr_o1),
    .mem_b_dout  (rd_data_o1),
    .fail        (bist_fail[3])
  );

  // window banks
  ovf_bank u_bank_e0 (
    .a_clk       (cam_clk),
    .a_men       (bank_men[0]),
    .a_wen       (bank_men[0]),
    .a_addr      (bank_addr_e),
    .a_din       (bank_din_e0),
    .b_clk       (core_clk),
    .b_men       (rd_men[0]),
    .b_ren       (rd_men[0]),
    .b_addr      (rd_addr_e0),
    .b_dout      (rd_data_e0),
    .bist_en     (mem_bist_en[0]),
    .bist_a_men  (mem_a_men[0]),
    .bist_a_wen  (mem_a_wen[0]),
    .bist_a_addr (mem_a_addr_e0),
    .bist_a_din  (mem_a_din_e0),
    .bist_b_men  (mem_b_men[0]),
    .bist_b_ren  (mem_b_ren[0]),
    .bist_b_addr (mem_b_addr_e0)
  );

  ovf_bank u_bank_e1 (
    .a_clk       (cam_clk),
    .a_men       (bank_men[1]),
    .a_wen       (bank_men[1]),
    .a_addr      (bank_addr_e),
    .a_din       (bank_din_e1),
    .b_clk       (core_clk),
    .b_men       (rd_men[1]),
    .b_ren       (rd_men[1]),
    .b_addr      (rd_addr_e1),
    .b_dout      (rd_data_e1),
    .bist_en     (mem_bist_en[1]),
    .bist_a_men  (mem_a_men[1]),
    .bist_a_wen  (mem_a_wen[1]),
    .bist_a_addr (mem_a_addr_e1),
    .bist_a_din  (mem_a_din_e1),
    .bist_b_men  (mem_b_men[1]),
    .bist_b_ren  (mem_b_ren[1]),
    .bist_b_addr (mem_b_addr_e1)
  );

  ovf_bank u_bank_o0 (
    .a_clk       (cam_clk),
    .a_men       (bank_men[2]),
    .a_wen       (bank_men[2]),
    .a_addr      (bank_addr_o),
    .a_din       (bank_din_o0),
    .b_clk       (core_clk),
    .b_men       (rd_men[2]),
    .b_ren       (rd_men[2]),
    .b_addr      (rd_addr_o0),
    .b_dout      (rd_data_o0),
    .bist_en     (mem_bist_en[2]),
    .bist_a_men  (mem_a_men[2]),
    .bist_a_wen  (mem_a_wen[2]),
    .bist_a_addr (mem_a_addr_o0),
    .bist_a_din  (mem_a_din_o0),
    .bist_b_men  (mem_b_men[2]),
    .bist_b_ren  (mem_b_ren[2]),
    .bist_b_addr (mem_b_addr_o0)
  );

  ovf_bank u_bank_o1 (
    .a_clk       (cam_clk),
    .a_men       (bank_men[3]),
    .a_wen       (bank_men[3]),
    .a_addr      (bank_addr_o),
    .a_din       (bank_din_o1),
    .b_clk       (core_clk),
    .b_men       (rd_men[3]),
    .b_ren       (rd_men[3]),
    .b_addr      (rd_addr_o1),
    .b_dout      (rd_data_o1),
    .bist_en     (mem_bist_en[3]),
    .bist_a_men  (mem_a_men[3]),
    .bist_a_wen  (mem_a_wen[3]),
    .bist_a_addr (mem_a_addr_o1),
    .bist_a_din  (mem_a_din_o1),
    .bist_b_men  (mem_b_men[3]),
    .bist_b_ren  (mem_b_ren[3]),
    .bist_b_addr (mem_b_addr_o1)
  );

  // scan
  // The chains are stitched after placement, which also connects scan_in.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [5:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

endmodule
