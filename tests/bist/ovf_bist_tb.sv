// Memory BIST of ovf_top run through the TAP
`timescale 1ns / 1ps

module ovf_bist_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real CAM_PERIOD = 10.0;
  localparam real APB_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real POLL_INTERVAL = 5000.0;
  localparam real RUN_LIMIT = 200000.0;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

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
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;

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
    .hgt_valid     (1'b0),
    .hgt_ready     (hgt_ready),
    .hgt_data      (16'd0),
    .hgt_first     (1'b0),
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
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (resets_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (29'd0),
    .scan_out      (scan_out)
  );

  // TAP master
  // TMS and TDI change on the falling edge, and TDO is read at the rising edge that shifts.
  task automatic tap_step(logic tms, logic tdi = 1'b0);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
  endtask

  task automatic shift_ir(logic [3:0] code);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index]);
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      @(negedge tap_tck);
      tap_tms = (bit_index == length - 1);
      tap_tdi = data_in[bit_index];
      @(posedge tap_tck);
      data_out[bit_index] = tap_tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic finish_fail(string reason);
    $display("BIST FAIL: %s at %0.1f us", reason, $realtime / 1000.0);
    $error("memory BIST");
    $finish;
  endtask

  logic [17:0] expected_fail;
  logic [31:0] captured;
  logic [31:0] status;
  logic done;
  logic running;
  logic [17:0] fail;
  real started;

  initial begin
    expected_fail = '0;
    void'($value$plusargs("expect_fail=%h", expected_fail));

    #RESET_LENGTH;
    resets_n = 1'b1;

    // The TAP leaves Test-Logic-Reset from the third rising edge after its reset
    repeat (3) @(posedge tap_tck);
    tap_step(1'b0);

    shift_ir(IR_BIST_CTRL);
    shift_dr(32'b01, 2, captured);
    started = $realtime;

    shift_ir(IR_BIST_STATUS);
    done = 1'b0;
    while (!done) begin
      #POLL_INTERVAL;
      shift_dr('0, 20, status);
      if ($isunknown(status[19:0])) begin
        finish_fail($sformatf("BIST_STATUS captured %b", status[19:0]));
      end
      {fail, running, done} = status[19:0];
      if (!done && $realtime - started > RUN_LIMIT) begin
        finish_fail($sformatf("DONE still 0 after %0.0f us, RUNNING %b", RUN_LIMIT / 1000.0, running));
      end
    end

    $display("BIST status: DONE %b RUNNING %b FAIL 0x%05h, read %0.1f us after START", done, running,
             fail, ($realtime - started) / 1000.0);
    if (running) begin
      finish_fail("RUNNING still 1 with DONE");
    end
    if (fail != expected_fail) begin
      finish_fail($sformatf("FAIL 0x%05h, expected 0x%05h", fail, expected_fail));
    end
    $display("BIST PASS: DONE 1, FAIL 0x%05h as expected", fail);
    $finish;
  end

endmodule
