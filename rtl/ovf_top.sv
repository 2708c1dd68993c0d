// Oblique-view fusion engine: height input, normal, weights, blend, registers, test
module ovf_top (
  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // height input
  input  logic        hgt_valid,
  output logic        hgt_ready,
  input  logic [15:0] hgt_data,
  input  logic        hgt_first,
  input  logic        hgt_last,
  input  logic [1:0]  hgt_strip,

  // fused output
  output logic        fus_valid,
  output logic [15:0] fus_intensity,
  output logic [15:0] fus_weight,
  output logic        fus_first,
  output logic        fus_last,

  // camera links, X in n, e, s, w
  input  logic        cam_n_clk,
  input  logic        cam_n_rst_n,
  input  logic        cam_n_valid,
  output logic        cam_n_ready,
  input  logic [63:0] cam_n_data,
  input  logic        cam_n_first,
  input  logic [1:0]  cam_n_strip,

  input  logic        cam_e_clk,
  input  logic        cam_e_rst_n,
  input  logic        cam_e_valid,
  output logic        cam_e_ready,
  input  logic [63:0] cam_e_data,
  input  logic        cam_e_first,
  input  logic [1:0]  cam_e_strip,

  input  logic        cam_s_clk,
  input  logic        cam_s_rst_n,
  input  logic        cam_s_valid,
  output logic        cam_s_ready,
  input  logic [63:0] cam_s_data,
  input  logic        cam_s_first,
  input  logic [1:0]  cam_s_strip,

  input  logic        cam_w_clk,
  input  logic        cam_w_rst_n,
  input  logic        cam_w_valid,
  output logic        cam_w_ready,
  input  logic [63:0] cam_w_data,
  input  logic        cam_w_first,
  input  logic [1:0]  cam_w_strip,

  // APB
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        tap_tck,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [28:0] scan_in,
  output logic [28:0] scan_out
);

  // Core reset of the top's own logic
  logic core_reset_n;

  ovf_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Registers and APB
  logic [3:0]       cam_en;
  logic [15:0]      prime_limit;
  logic [15:0]      norm_s;
  logic [9:0]       w_floor;
  logic [63:0]      view_x;
  logic [63:0]      view_y;
  logic [63:0]      view_z;
  logic [3:0]       window_sync;
  logic [3:0]       window_lost;
  logic             active;
  logic             bist_active;
  logic [3:0]       cfg_write;
  logic [3:0]       cfg_read;
  logic [3:0]       cfg_commit;
  logic [5:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_pending;

  ovf_top_regs u_regs (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cam_en      (cam_en),
    .prime_limit (prime_limit),
    .norm_s      (norm_s),
    .w_floor     (w_floor),
    .view_x      (view_x),
    .view_y      (view_y),
    .view_z      (view_z),
    .sync        (window_sync),
    .lost        (window_lost),
    .active      (active),
    .bist_active (bist_active),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_commit  (cfg_commit),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_pending (cfg_pending)
  );

  // TAP and memory BIST
  logic             bist_hold;
  logic             bist_en;
  logic             bist_quiesce;
  logic             bist_wr;
  logic             bist_rd;
  logic [8:0]       bist_addr;
  logic             bist_bg;
  logic             bist_val;
  logic             bist_clear;
  logic [3:0]       bist_quiesce_ack;
  logic [3:0][3:0]  bist_fail;
  logic [1:0]       lb_fail;

  ovf_test u_test (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_hold        (bist_hold),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_quiesce_ack (bist_quiesce_ack),
    .bist_fail        (bist_fail),
    .lb_fail          (lb_fail),
    .bist_active      (bist_active)
  );

  // Height input and feed
  logic [3:0]       window_ready;
  logic [3:0]       window_ahead;
  logic [1:0]       lb_read;
  logic [1:0][7:0]  lb_read_addr;
  logic [1:0][15:0] lb_read_data;
  logic [1:0]       lb_write;
  logic [1:0][7:0]  lb_write_addr;
  logic [1:0][15:0] lb_write_data;
  logic             pix_valid;
  logic [7:0]       pix_x;
  logic [11:0]      pix_y;
  logic [15:0]      pix_height;
  logic             pix_first;
  logic             pix_last;
  logic             pix_pend;
  logic [1:0]       pix_strip;
  logic [7:0]       column;
  logic [15:0]      height_up;
  logic [15:0]      height_mid;
  logic [15:0]      height_down;

  ovf_top_input u_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .hgt_valid     (hgt_valid),
    .hgt_ready     (hgt_ready),
    .hgt_data      (hgt_data),
    .hgt_first     (hgt_first),
    .hgt_last      (hgt_last),
    .hgt_strip     (hgt_strip),
    .bist_hold     (bist_hold),
    .cam_en        (cam_en),
    .prime_limit   (prime_limit),
    .win_ready     (window_ready),
    .win_ahead     (window_ahead),
    .active        (active),
    .lb_read       (lb_read),
    .lb_read_addr  (lb_read_addr),
    .lb_read_data  (lb_read_data),
    .lb_write      (lb_write),
    .lb_write_addr (lb_write_addr),
    .lb_write_data (lb_write_data),
    .pix_valid     (pix_valid),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_height    (pix_height),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_pend      (pix_pend),
    .pix_strip     (pix_strip),
    .column        (column),
    .height_up     (height_up),
    .height_mid    (height_mid),
    .height_down   (height_down)
  );

  // Line buffers and their collars
  logic [1:0]       lb_bist_en;
  logic [1:0]       lb_bist_a_men;
  logic [1:0]       lb_bist_a_wen;
  logic [1:0][7:0]  lb_bist_a_addr;
  logic [1:0][15:0] lb_bist_a_din;
  logic [1:0]       lb_bist_b_men;
  logic [1:0]       lb_bist_b_ren;
  logic [1:0][7:0]  lb_bist_b_addr;

  ovf_linebuf u_linebuf0 (
    .a_clk       (core_clk),
    .a_men       (lb_write[0]),
    .a_wen       (lb_write[0]),
    .a_addr      (lb_write_addr[0]),
    .a_din       (lb_write_data[0]),
    .b_clk       (core_clk),
    .b_men       (lb_read[0]),
    .b_ren       (lb_read[0]),
    .b_addr      (lb_read_addr[0]),
    .b_dout      (lb_read_data[0]),
    .bist_en     (lb_bist_en[0]),
    .bist_a_men  (lb_bist_a_men[0]),
    .bist_a_wen  (lb_bist_a_wen[0]),
    .bist_a_addr (lb_bist_a_addr[0]),
    .bist_a_din  (lb_bist_a_din[0]),
    .bist_b_men  (lb_bist_b_men[0]),
    .bist_b_ren  (lb_bist_b_ren[0]),
    .bist_b_addr (lb_bist_b_addr[0])
  );

  ovf_collar #(.DATA_WIDTH(16), .ADDR_WIDTH(8)) u_lb_collar0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .bist_en      (bist_en),
    .bist_wr      (bist_wr),
    .bist_rd      (bist_rd),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_val     (bist_val),
    .bist_clear   (bist_clear),
    .mem_bist_en  (lb_bist_en[0]),
    .mem_a_men    (lb_bist_a_men[0]),
    .mem_a_wen    (lb_bist_a_wen[0]),
    .mem_a_addr   (lb_bist_a_addr[0]),
    .mem_a_din    (lb_bist_a_din[0]),
    .mem_b_men    (lb_bist_b_men[0]),
    .mem_b_ren    (lb_bist_b_ren[0]),
    .mem_b_addr   (lb_bist_b_addr[0]),
    .mem_b_dout   (lb_read_data[0]),
    .fail         (lb_fail[0])
  );

  ovf_linebuf u_linebuf1 (
    .a_clk       (core_clk),
    .a_men       (lb_write[1]),
    .a_wen       (lb_write[1]),
    .a_addr      (lb_write_addr[1]),
    .a_din       (lb_write_data[1]),
    .b_clk       (core_clk),
    .b_men       (lb_read[1]),
    .b_ren       (lb_read[1]),
    .b_addr      (lb_read_addr[1]),
    .b_dout      (lb_read_data[1]),
    .bist_en     (lb_bist_en[1]),
    .bist_a_men  (lb_bist_a_men[1]),
    .bist_a_wen  (lb_bist_a_wen[1]),
    .bist_a_addr (lb_bist_a_addr[1]),
    .bist_a_din  (lb_bist_a_din[1]),
    .bist_b_men  (lb_bist_b_men[1]),
    .bist_b_ren  (lb_bist_b_ren[1]),
    .bist_b_addr (lb_bist_b_addr[1])
  );

  ovf_collar #(.DATA_WIDTH(16), .ADDR_WIDTH(8)) u_lb_collar1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .bist_en      (bist_en),
    .bist_wr      (bist_wr),
    .bist_rd      (bist_rd),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_val     (bist_val),
    .bist_clear   (bist_clear),
    .mem_bist_en  (lb_bist_en[1]),
    .mem_a_men    (lb_bist_a_men[1]),
    .mem_a_wen    (lb_bist_a_wen[1]),
    .mem_a_addr   (lb_bist_a_addr[1]),
    .mem_a_din    (lb_bist_a_din[1]),
    .mem_b_men    (lb_bist_b_men[1]),
    .mem_b_ren    (lb_bist_b_ren[1]),
    .mem_b_addr   (lb_bist_b_addr[1]),
    .mem_b_dout   (lb_read_data[1]),
    .fail         (lb_fail[1])
  );

  // Camera partitions
  // Partition c answers in bit c (or word c) of each status, sample and configuration bus.
  // smp_valid is left open, since the samples are qualified by the top's own pixel markers.
  logic [3:0]       win_ready;
  logic [3:0]       win_ahead;
  logic [3:0]       win_sync;
  logic [3:0]       win_lost;
  logic [3:0][15:0] smp_value;
  logic [3:0]       smp_ok;

  ovf_cam u_cam_n (
    .cam_clk          (cam_n_clk),
    .cam_rst_n        (cam_n_rst_n),
    .cam_valid        (cam_n_valid),
    .cam_ready        (cam_n_ready),
    .cam_data         (cam_n_data),
    .cam_first        (cam_n_first),
    .cam_strip        (cam_n_strip),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_height       (pix_height),
    .pix_first        (pix_first),
    .pix_last         (pix_last),
    .pix_pend         (pix_pend),
    .pix_strip        (pix_strip),
    .win_ready        (win_ready[0]),
    .win_ahead        (win_ahead[0]),
    .win_sync         (win_sync[0]),
    .win_lost         (win_lost[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .smp_valid        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .smp_value        (smp_value[0]),
    .smp_ok           (smp_ok[0]),
    .cfg_enable       (cam_en[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_read         (cfg_read[0]),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_commit       (cfg_commit[0]),
    .cfg_pending      (cfg_pending[0]),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_quiesce_ack (bist_quiesce_ack[0]),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:0]),
    .scan_out         (scan_out[5:0])
  );

  ovf_cam u_cam_e (
    .cam_clk          (cam_e_clk),
    .cam_rst_n        (cam_e_rst_n),
    .cam_valid        (cam_e_valid),
    .cam_ready        (cam_e_ready),
    .cam_data         (cam_e_data),
    .cam_first        (cam_e_first),
    .cam_strip        (cam_e_strip),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_height       (pix_height),
    .pix_first        (pix_first),
    .pix_last         (pix_last),
    .pix_pend         (pix_pend),
    .pix_strip        (pix_strip),
    .win_ready        (win_ready[1]),
    .win_ahead        (win_ahead[1]),
    .win_sync         (win_sync[1]),
    .win_lost         (win_lost[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .smp_valid        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .smp_value        (smp_value[1]),
    .smp_ok           (smp_ok[1]),
    .cfg_enable       (cam_en[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_read         (cfg_read[1]),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_commit       (cfg_commit[1]),
    .cfg_pending      (cfg_pending[1]),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_quiesce_ack (bist_quiesce_ack[1]),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:6]),
    .scan_out         (scan_out[11:6])
  );

  ovf_cam u_cam_s (
    .cam_clk          (cam_s_clk),
    .cam_rst_n        (cam_s_rst_n),
    .cam_valid        (cam_s_valid),
    .cam_ready        (cam_s_ready),
    .cam_data         (cam_s_data),
    .cam_first        (cam_s_first),
    .cam_strip        (cam_s_strip),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_height       (pix_height),
    .pix_first        (pix_first),
    .pix_last         (pix_last),
    .pix_pend         (pix_pend),
    .pix_strip        (pix_strip),
    .win_ready        (win_ready[2]),
    .win_ahead        (win_ahead[2]),
    .win_sync         (win_sync[2]),
    .win_lost         (win_lost[2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .smp_valid        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .smp_value        (smp_value[2]),
    .smp_ok           (smp_ok[2]),
    .cfg_enable       (cam_en[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_read         (cfg_read[2]),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_commit       (cfg_commit[2]),
    .cfg_pending      (cfg_pending[2]),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_quiesce_ack (bist_quiesce_ack[2]),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[17:12]),
    .scan_out         (scan_out[17:12])
  );

  ovf_cam u_cam_w (
    .cam_clk          (cam_w_clk),
    .cam_rst_n        (cam_w_rst_n),
    .cam_valid        (cam_w_valid),
    .cam_ready        (cam_w_ready),
    .cam_data         (cam_w_data),
    .cam_first        (cam_w_first),
    .cam_strip        (cam_w_strip),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_height       (pix_height),
    .pix_first        (pix_first),
    .pix_last         (pix_last),
    .pix_pend         (pix_pend),
    .pix_strip        (pix_strip),
    .win_ready        (win_ready[3]),
    .win_ahead        (win_ahead[3]),
    .win_sync         (win_sync[3]),
    .win_lost         (win_lost[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .smp_valid        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .smp_value        (smp_value[3]),
    .smp_ok           (smp_ok[3]),
    .cfg_enable       (cam_en[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_read         (cfg_read[3]),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_commit       (cfg_commit[3]),
    .cfg_pending      (cfg_pending[3]),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_quiesce_ack (bist_quiesce_ack[3]),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:18]),
    .scan_out         (scan_out[23:18])
  );

  // The top's own chains 24 to 28 are stitched in the layout flow.
  assign scan_out[28:24] = '0;

  // Window status and samples, registered on return
  logic [3:0][15:0] sample_value;
  logic [3:0]       sample_ok;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_ready <= '0;
      window_ahead <= '0;
      window_sync <= '0;
      window_lost <= '0;
      sample_value <= '0;
      sample_ok <= '0;
    end else begin
      window_ready <= win_ready;
      window_ahead <= win_ahead;
      window_sync <= win_sync;
      window_lost <= win_lost;
      sample_value <= smp_value;
      sample_ok <= smp_ok;
    end
  end

  // Normal, weights and blend
  logic signed [9:0] normal_x;
  logic signed [9:0] normal_y;
  logic [8:0]        normal_z;
  logic [3:0][9:0]   weight;

  ovf_top_normal u_normal (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .norm_s      (norm_s),
    .column      (column),
    .height_up   (height_up),
    .height_mid  (height_mid),
    .height_down (height_down),
    .normal_x    (normal_x),
    .normal_y    (normal_y),
    .normal_z    (normal_z)
  );

  ovf_top_weight u_weight (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .normal_x (normal_x),
    .normal_y (normal_y),
    .normal_z (normal_z),
    .w_floor  (w_floor),
    .view_x   (view_x),
    .view_y   (view_y),
    .view_z   (view_z),
    .weight   (weight)
  );

  ovf_top_blend u_blend (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .feed_valid    (pix_valid),
    .feed_first    (pix_first),
    .feed_last     (pix_last),
    .weight        (weight),
    .sample_value  (sample_value),
    .sample_ok     (sample_ok),
    .fus_valid     (fus_valid),
    .fus_intensity (fus_intensity),
    .fus_weight    (fus_weight),
    .fus_first     (fus_first),
    .fus_last      (fus_last)
  );

endmodule
