// Control outputs of ovf_top and its partitions known after reset
`timescale 1ns / 1ps

module ovf_xcheck_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real CAM_PERIOD = 10.0;
  localparam real APB_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real RESET_LENGTH = 160.0;

  // Two cycles for the synchronizer and one for the register it releases
  localparam int RELEASE_CYCLES = 3;
  localparam real CHECK_LENGTH = 4000.0;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tap_tck = 1'b0;
  logic [3:0] cam_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

  // Camera clocks at staggered phases
  for (genvar camera = 0; camera < 4; camera++) begin : g_cam_clk
    initial begin
      #(1.3 * camera);
      forever #(CAM_PERIOD / 2) cam_clk[camera] = ~cam_clk[camera];
    end
  end

  logic resets_n = 1'b0;
  logic hgt_valid = 1'b0;
  logic hgt_first = 1'b0;
  logic apb_psel = 1'b0;
  logic tap_tms = 1'b1;

  logic hgt_ready;
  logic fus_valid;
  logic [15:0] fus_intensity;
  logic [15:0] fus_weight;
  logic fus_first;
  logic fus_last;
  logic [3:0] cam_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tdo;
  logic [28:0] scan_out;

  ovf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (resets_n),
    .hgt_valid     (hgt_valid),
    .hgt_ready     (hgt_ready),
    .hgt_data      (16'd0),
    .hgt_first     (hgt_first),
    .hgt_last      (1'b0),
    .hgt_strip     (2'd0),
    .fus_valid     (fus_valid),
    .fus_intensity (fus_intensity),
    .fus_weight    (fus_weight),
    .fus_first     (fus_first),
    .fus_last      (fus_last),
    .cam_n_clk     (cam_clk[0]),
    .cam_n_rst_n   (resets_n),
    .cam_n_valid   (1'b0),
    .cam_n_ready   (cam_ready[0]),
    .cam_n_data    (64'd0),
    .cam_n_first   (1'b0),
    .cam_n_strip   (2'd0),
    .cam_e_clk     (cam_clk[1]),
    .cam_e_rst_n   (resets_n),
    .cam_e_valid   (1'b0),
    .cam_e_ready   (cam_ready[1]),
    .cam_e_data    (64'd0),
    .cam_e_first   (1'b0),
    .cam_e_strip   (2'd0),
    .cam_s_clk     (cam_clk[2]),
    .cam_s_rst_n   (resets_n),
    .cam_s_valid   (1'b0),
    .cam_s_ready   (cam_ready[2]),
    .cam_s_data    (64'd0),
    .cam_s_first   (1'b0),
    .cam_s_strip   (2'd0),
    .cam_w_clk     (cam_clk[3]),
    .cam_w_rst_n   (resets_n),
    .cam_w_valid   (1'b0),
    .cam_w_ready   (cam_ready[3]),
    .cam_w_data    (64'd0),
    .cam_w_first   (1'b0),
    .cam_w_strip   (2'd0),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (resets_n),
    .apb_psel      (apb_psel),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (resets_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (29'd0),
    .scan_out      (scan_out)
  );

  // Partition outputs, by partition n, e, s, w
  logic [3:0] win_ready;
  logic [3:0] win_ahead;
  logic [3:0] win_sync;
  logic [3:0] win_lost;
  logic [3:0] smp_valid;
  logic [3:0] smp_ok;
  logic [3:0] cfg_pending;
  logic [3:0] bist_quiesce_ack;
  logic [15:0] bist_fail;

  `define PARTITION_OUTPUTS(index, name) \
    assign win_ready[index] = dut.name.win_ready; \
    assign win_ahead[index] = dut.name.win_ahead; \
    assign win_sync[index] = dut.name.win_sync; \
    assign win_lost[index] = dut.name.win_lost; \
    assign smp_valid[index] = dut.name.smp_valid; \
    assign smp_ok[index] = dut.name.smp_ok; \
    assign cfg_pending[index] = dut.name.cfg_pending; \
    assign bist_quiesce_ack[index] = dut.name.bist_quiesce_ack; \
    assign bist_fail[4 * index +: 4] = dut.name.bist_fail;

  `PARTITION_OUTPUTS(0, u_cam_n)
  `PARTITION_OUTPUTS(1, u_cam_e)
  `PARTITION_OUTPUTS(2, u_cam_s)
  `PARTITION_OUTPUTS(3, u_cam_w)

  string partitions[4] = '{"u_cam_n", "u_cam_e", "u_cam_s", "u_cam_w"};
  string cameras[4] = '{"n", "e", "s", "w"};

  bit checking = 1'b0;
  int checked_cycles = 0;

  task automatic fail(string reason);
    $display("XCHECK FAIL: %s at %0.2f ns", reason, $realtime);
    $error("control output unknown");
    $finish;
  endtask

  task automatic expect_known(logic value, string name);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  // Core domain
  always @(posedge core_clk) begin
    if (checking) begin
      expect_known(hgt_ready, "hgt_ready");
      expect_known(fus_valid, "fus_valid");
      expect_known(fus_first, "fus_first");
      expect_known(fus_last, "fus_last");
      for (int index = 0; index < 4; index++) begin
        expect_known(win_ready[index], {partitions[index], ".win_ready"});
        expect_known(win_ahead[index], {partitions[index], ".win_ahead"});
        expect_known(win_sync[index], {partitions[index], ".win_sync"});
        expect_known(win_lost[index], {partitions[index], ".win_lost"});
        expect_known(smp_valid[index], {partitions[index], ".smp_valid"});
        expect_known(smp_ok[index], {partitions[index], ".smp_ok"});
        expect_known(cfg_pending[index], {partitions[index], ".cfg_pending"});
        expect_known(bist_quiesce_ack[index], {partitions[index], ".bist_quiesce_ack"});
        for (int bank = 0; bank < 4; bank++) begin
          expect_known(bist_fail[4 * index + bank], $sformatf("%s.bist_fail[%0d]", partitions[index], bank));
        end
      end
      checked_cycles++;
    end
  end

  // Camera domains
  for (genvar camera = 0; camera < 4; camera++) begin : g_cam_check
    always @(posedge cam_clk[camera]) begin
      if (checking) begin
        expect_known(cam_ready[camera], {"cam_", cameras[camera], "_ready"});
      end
    end
  end

  // APB and TAP domains
  always @(posedge apb_pclk) begin
    if (checking) begin
      expect_known(apb_pready, "apb_pready");
      expect_known(apb_pslverr, "apb_pslverr");
    end
  end

  always @(posedge tap_tck) begin
    if (checking) begin
      expect_known(tap_tdo, "tap_tdo");
    end
  end

  // An X on an input that reaches a control output, to see the check fail
  string x_input;

  initial begin
    if ($value$plusargs("x_input=%s", x_input)) begin
      if (!(x_input inside {"hgt_first", "apb_psel", "tap_tms"})) begin
        $display("XCHECK FAIL: no X can be driven on %s", x_input);
        $error("unknown input");
        $finish;
      end
    end

    #RESET_LENGTH;
    resets_n = 1'b1;

    // The slowest clock sets when every domain is released
    repeat (RELEASE_CYCLES) @(posedge tap_tck);
    #1;
    checking = 1'b1;
    case (x_input)
      "hgt_first": begin
        hgt_valid = 1'b1;
        hgt_first = 1'bx;
      end
      "apb_psel": apb_psel = 1'bx;
      "tap_tms": tap_tms = 1'bx;
      default: ;
    endcase

    #CHECK_LENGTH;
    $display("XCHECK PASS: every control output known in %0d core cycles, from %0d tap_tck cycles after reset",
             checked_cycles, RELEASE_CYCLES);
    $finish;
  end

endmodule
