// Self-checking testbench of ovf_top
`timescale 1ns/1ps

module ovf_tb;
  import ovf_tb_pkg::*;

  real     period_ns = 8.68;
  real     core_clock_ns = 8.68;
  real     camera_period [4] = '{CAMERA_NS, CAMERA_NS, CAMERA_NS, CAMERA_NS};
  // The slow clocks share edges with the camera clocks, which keeps the
  // number of distinct event times and so the run time down. The random run
  // spreads them.
  real     camera_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real     apb_phase = 0.0;
  real     tap_phase = 0.0;
  string   test = "";
  int      seed = 1;
  longint  cycle = 0;
  bit      core_clock_held = 1'b0;
  realtime watchdog_ns = 2.0e6;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic [3:0] cam_clk = 4'h0;
  logic       apb_pclk = 1'b0;
  logic       tap_tck = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] cam_rst_n = 4'h0;
  logic       apb_presetn = 1'b0;
  logic       tap_trst_n = 1'b0;

  // height and fused output
  logic        hgt_valid;
  logic        hgt_ready;
  logic [15:0] hgt_data;
  logic        hgt_first;
  logic        hgt_last;
  logic [1:0]  hgt_strip;
  logic        fus_valid;
  logic [15:0] fus_intensity;
  logic [15:0] fus_weight;
  logic        fus_first;
  logic        fus_last;

  // camera links
  logic [3:0]  cam_valid;
  logic [3:0]  cam_ready;
  logic [63:0] cam_data [4];
  logic [3:0]  cam_first;
  logic [1:0]  cam_strip [4];

  // APB and test
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [28:0] scan_out;

  ovf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hgt_valid     (hgt_valid),
    .hgt_ready     (hgt_ready),
    .hgt_data      (hgt_data),
    .hgt_first     (hgt_first),
    .hgt_last      (hgt_last),
    .hgt_strip     (hgt_strip),
    .fus_valid     (fus_valid),
    .fus_intensity (fus_intensity),
    .fus_weight    (fus_weight),
    .fus_first     (fus_first),
    .fus_last      (fus_last),
    .cam_n_clk     (cam_clk[0]),
    .cam_n_rst_n   (cam_rst_n[0]),
    .cam_n_valid   (cam_valid[0]),
    .cam_n_ready   (cam_ready[0]),
    .cam_n_data    (cam_data[0]),
    .cam_n_first   (cam_first[0]),
    .cam_n_strip   (cam_strip[0]),
    .cam_e_clk     (cam_clk[1]),
    .cam_e_rst_n   (cam_rst_n[1]),
    .cam_e_valid   (cam_valid[1]),
    .cam_e_ready   (cam_ready[1]),
    .cam_e_data    (cam_data[1]),
    .cam_e_first   (cam_first[1]),
    .cam_e_strip   (cam_strip[1]),
    .cam_s_clk     (cam_clk[2]),
    .cam_s_rst_n   (cam_rst_n[2]),
    .cam_s_valid   (cam_valid[2]),
    .cam_s_ready   (cam_ready[2]),
    .cam_s_data    (cam_data[2]),
    .cam_s_first   (cam_first[2]),
    .cam_s_strip   (cam_strip[2]),
    .cam_w_clk     (cam_clk[3]),
    .cam_w_rst_n   (cam_rst_n[3]),
    .cam_w_valid   (cam_valid[3]),
    .cam_w_ready   (cam_ready[3]),
    .cam_w_data    (cam_data[3]),
    .cam_w_first   (cam_first[3]),
    .cam_w_strip   (cam_strip[3]),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_trst_n    (tap_trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (29'd0),
    .scan_out      (scan_out)
  );

  // bench parts
  ovf_tb_cases u_cases ();

  ovf_tb_check u_check (
    .clk           (core_clk),
    .cycle         (cycle),
    .fus_valid     (fus_valid),
    .fus_intensity (fus_intensity),
    .fus_weight    (fus_weight),
    .fus_first     (fus_first),
    .fus_last      (fus_last)
  );

  ovf_tb_height u_height (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .cycle (cycle),
    .valid (hgt_valid),
    .ready (hgt_ready),
    .data  (hgt_data),
    .first (hgt_first),
    .last  (hgt_last),
    .strip (hgt_strip)
  );

  ovf_tb_camera #(.INDEX(0)) u_cam_n (
    .clk (cam_clk[0]), .rst_n (cam_rst_n[0]), .valid (cam_valid[0]), .ready (cam_ready[0]),
    .data (cam_data[0]), .first (cam_first[0]), .strip (cam_strip[0]));
  ovf_tb_camera #(.INDEX(1)) u_cam_e (
    .clk (cam_clk[1]), .rst_n (cam_rst_n[1]), .valid (cam_valid[1]), .ready (cam_ready[1]),
    .data (cam_data[1]), .first (cam_first[1]), .strip (cam_strip[1]));
  ovf_tb_camera #(.INDEX(2)) u_cam_s (
    .clk (cam_clk[2]), .rst_n (cam_rst_n[2]), .valid (cam_valid[2]), .ready (cam_ready[2]),
    .data (cam_data[2]), .first (cam_first[2]), .strip (cam_strip[2]));
  ovf_tb_camera #(.INDEX(3)) u_cam_w (
    .clk (cam_clk[3]), .rst_n (cam_rst_n[3]), .valid (cam_valid[3]), .ready (cam_ready[3]),
    .data (cam_data[3]), .first (cam_first[3]), .strip (cam_strip[3]));

  ovf_tb_apb u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  ovf_tb_tap u_tap (
    .tck    (tap_tck),
    .trst_n (tap_trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  ovf_tb_flow  u_flow ();
  ovf_tb_upset u_upset ();

  // Core cycle count, read by every part at the same edge
  always @(posedge core_clk) cycle <= cycle + 1;

  // every camera link is held while the core is in reset
  always @(posedge core_clk)
    if (u_check.checking && !core_rst_n && cam_ready != 4'h0)
      bench_fail($sformatf("cam_X_ready %b high during core_rst_n", cam_ready));

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    u_check.period_ns = period_ns;
    core_clock_ns = period_ns;
    if (test == "random") begin
      void'($urandom(seed));
      for (int c = 0; c < 4; c++) camera_phase[c] = real'($urandom % 1000) / 100.0;
      apb_phase = real'($urandom % 2000) / 100.0;
      tap_phase = real'($urandom % 4000) / 100.0;
    end

    fork
      forever begin
        #(core_clock_ns / 2.0);
        if (!core_clock_held) core_clk = ~core_clk;
      end
      begin #(camera_phase[0]); forever #(camera_period[0] / 2.0) cam_clk[0] = ~cam_clk[0]; end
      begin #(camera_phase[1]); forever #(camera_period[1] / 2.0) cam_clk[1] = ~cam_clk[1]; end
      begin #(camera_phase[2]); forever #(camera_period[2] / 2.0) cam_clk[2] = ~cam_clk[2]; end
      begin #(camera_phase[3]); forever #(camera_period[3] / 2.0) cam_clk[3] = ~cam_clk[3]; end
      begin #(apb_phase); forever #(APB_NS / 2.0) apb_pclk = ~apb_pclk; end
      begin #(tap_phase); forever #20.0 tap_tck = ~tap_tck; end
    join_none

    load_cases();

    case (test)
      "workload":  begin watchdog_ns = 0.4e6; start_watchdog(); u_flow.run_workload(); end
      "resets":    begin watchdog_ns = 0.7e6; start_watchdog(); u_upset.run_resets(); end
      "sweep":     begin watchdog_ns = 0.9e6; start_watchdog(); u_upset.run_sweep(); end
      "random":    begin watchdog_ns = 0.25e6; start_watchdog(); u_upset.run_random(); end
      "commit":    begin watchdog_ns = 0.25e6; start_watchdog(); u_flow.run_commit(); end
      "disable":   begin watchdog_ns = 0.3e6; start_watchdog(); u_flow.run_disable(); end
      "late":      begin watchdog_ns = 0.6e6; start_watchdog(); u_flow.run_late(); end
      "strips":    begin watchdog_ns = 0.5e6; start_watchdog(); u_flow.run_strips(); end
      "edges":     begin watchdog_ns = 0.2e6; start_watchdog(); u_flow.run_edges(); end
      "bist":      begin watchdog_ns = 0.4e6; start_watchdog(); u_upset.run_bist(); end
      "numbering": begin watchdog_ns = 0.3e6; start_watchdog(); u_upset.run_numbering(); end
      default:     bench_fail($sformatf("unknown test '%s'", test));
    endcase
    bench_pass();
  end

  // Cases each test reads, loaded in one place
  task automatic load_cases();
    logic [NUM_CASES-1:0] used;
    case (test)
      "workload":  used = (1 << CASE_WORKLOAD_A) | (1 << CASE_WORKLOAD_B);
      "commit":    used = (1 << CASE_COMMIT_A) | (1 << CASE_COMMIT_B);
      "disable":   used = (1 << CASE_ODD3) | (1 << CASE_ODD5) | (1 << CASE_FLAT);
      "strips",
      "random":    used = (1 << CASE_ODD3) | (1 << CASE_ODD5);
      "edges":     used = (1 << CASE_EDGES) | (1 << CASE_STEEP) | (1 << CASE_SLOPES);
      "sweep":     used = (1 << CASE_ODD3);
      default:     used = (1 << CASE_ODD5);
    endcase
    for (int id = 0; id < NUM_CASES; id++)
      if (used[id]) u_cases.load(id);
  endtask

  task automatic start_watchdog();
    fork
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
      end
    join_none
  endtask

  // Start, end and waits

  // Resets low from time 0 with every clock running, then released together.
  // The flops take their reset at the first edge of their clock, since a
  // reset that is low from the start has no falling edge, so the checks
  // start only once every clock has had a few edges.
  task automatic power_up();
    #100.0;
    enable_checks();
    #100.0;
    release_all();
    tap_after_reset();
  endtask

  task automatic enable_checks();
    u_check.checking = 1'b1;
    u_height.checking = 1'b1;
    u_cam_n.checking = 1'b1;
    u_cam_e.checking = 1'b1;
    u_cam_s.checking = 1'b1;
    u_cam_w.checking = 1'b1;
    u_apb.checking = 1'b1;
  endtask

  task automatic release_all();
    core_rst_n = 1'b1;
    cam_rst_n = 4'hF;
    apb_presetn = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);
  endtask

  // Reset, registers and committed coefficients of the first strip
  task automatic setup(input int case_id);
    power_up();
    apb_expect(REG_ID, ID_VALUE);
    configure(case_id);
  endtask

  task automatic bench_pass();
    wait_idle();
    if (u_check.pixels_checked == 0) bench_fail("no fused pixel was checked");
    $display("%0.3f ns: %0d fused pixels checked in %0d strips", $realtime, u_check.pixels_checked,
             u_check.strips);
    $display("BENCH PASS");
    $finish;
  endtask

  // Height source done and every expected pixel out
  task automatic wait_idle();
    do @(posedge core_clk);
    while (!(u_height.idle() && u_check.expected_empty()));
    repeat (PIPELINE + 8) @(posedge core_clk);
  endtask

  // A new core clock period from the next rising edge on, only while no
  // strip is in flight, since the checker counts in cycles of period_ns
  task automatic set_core_clock(input real ns);
    @(posedge core_clk);
    core_clock_ns = ns;
  endtask

  // The core clock stops low at its next falling edge and restarts on the same grid
  task automatic hold_core_clock(input bit held);
    if (held) @(negedge core_clk);
    core_clock_held = held;
  endtask

  function automatic bit core_clock_nominal();
    return !core_clock_held && core_clock_ns <= period_ns;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Until pixel (x, y) of strip id is accepted
  task automatic wait_accept(input int id, input int x, input int y);
    while (u_check.accept_strip < id || (u_check.accept_strip == id && u_check.accept_index < y * WIDTH + x))
      @(posedge core_clk);
  endtask

  // Until strip id is presented
  task automatic wait_presented(input int id);
    while (u_check.strips <= id) @(posedge core_clk);
  endtask

  // Stimulus queues

  task automatic queue_strip(input int case_id, input int number, input logic [3:0] require,
                             input int idle = LINE_IDLE);
    height_strip_t command;
    command.case_id = case_id;
    command.number = number % 4;
    command.idle = idle;
    command.require = require;
    u_height.push(command);
  endtask

  task automatic queue_camera(input int camera, input int case_id, input int number, input int tag,
                              input int rows = 0, input int row_gap = 0, input int gap_from = 0,
                              input int start_delay = 0);
    camera_strip_t command;
    command.case_id = case_id;
    command.number = number % 4;
    command.tag = tag;
    command.rows = (rows == 0) ? u_cases.rows[case_id] + WINDOW_ROWS : rows;
    command.row_gap = row_gap;
    command.gap_from = gap_from;
    command.start_delay = start_delay;
    case (camera)
      0: u_cam_n.push(command);
      1: u_cam_e.push(command);
      2: u_cam_s.push(command);
      default: u_cam_w.push(command);
    endcase
  endtask

  // The first strip after a start or reset is presented before the cameras
  // send, so that their markers meet a pending strip start
  task automatic present_first(input int case_id, input int number, input logic [3:0] require, input int tag,
                               input logic [3:0] cameras = 4'hF);
    int id;
    id = u_check.strips;
    queue_strip(case_id, number, require);
    wait_presented(id);
    wait_cycles(2 * START_SLACK);
    queue_cameras(cameras, case_id, number, tag);
  endtask

  task automatic queue_cameras(input logic [3:0] cameras, input int case_id, input int number, input int tag);
    for (int c = 0; c < 4; c++)
      if (cameras[c]) queue_camera(c, case_id, number, tag);
  endtask

  task automatic abandon_cameras(input logic [3:0] cameras, input int beats);
    if (cameras[0]) u_cam_n.abandon(beats);
    if (cameras[1]) u_cam_e.abandon(beats);
    if (cameras[2]) u_cam_s.abandon(beats);
    if (cameras[3]) u_cam_w.abandon(beats);
  endtask

  // Registers

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    logic        abandoned;
    u_apb.access(1'b1, addr, data, 1'b0, rdata, error, abandoned, CHECK_OK);
    note_write(addr, data);
  endtask

  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr == REG_CTRL) u_check.cam_enable = data[3:0];
    if (addr == REG_PRIME_LIMIT) u_check.prime_limit = int'(data[15:0]);
    if (addr == REG_STATUS) u_check.clear_lost(data[7:4]);
  endfunction

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    logic abandoned;
    u_apb.access(1'b0, addr, 32'd0, 1'b0, data, error, abandoned, CHECK_OK);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic        error;
    logic        abandoned;
    u_apb.access(1'b0, addr, 32'd0, 1'b0, data, error, abandoned, CHECK_VALUE, value, mask);
  endtask

  task automatic configure(input int case_id);
    for (int i = 0; i < u_cases.writes[case_id]; i++)
      apb_write(u_cases.setting[case_id][i][43:32], u_cases.setting[case_id][i][31:0]);
  endtask

  // Registers after a core reset
  task automatic expect_reset_values();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'hF);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_PRIME_LIMIT, 32'(PRIME_LIMIT_RESET));
    apb_expect(REG_NORM_S, 32'h0);
    apb_expect(REG_COMMIT, 32'h0);
    apb_expect(view_addr(2, 2), 32'h0);
    apb_expect(coef_addr(1, 0, 3), 32'h0);
    expect_error(coef_addr(1, COEF_SETS, 3));
  endtask

  // An access that must end with PSLVERR
  task automatic expect_error(input logic [11:0] addr);
    logic [31:0] data;
    logic        error;
    logic        abandoned;
    u_apb.access(1'b0, addr, 32'd0, 1'b0, data, error, abandoned);
    if (!error && !abandoned)
      bench_fail($sformatf("APB read of 0x%03h ended without PSLVERR", addr));
  endtask

  task automatic check_lost();
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    u_check.check_lost(status);
  endtask

  task automatic clear_lost();
    apb_write(REG_STATUS, 32'hF0);
  endtask

  // Resets, each asserted between edges

  task automatic pulse_core_reset(input realtime length);
    u_check.core_reset($realtime);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_camera_reset(input int camera, input realtime length);
    u_check.camera_reset(camera, $realtime);
    cam_rst_n[camera] = 1'b0;
    #(length);
    cam_rst_n[camera] = 1'b1;
  endtask

  task automatic pulse_apb_reset(input realtime length);
    apb_presetn = 1'b0;
    #(length);
    apb_presetn = 1'b1;
  endtask

  // TMS stays high across the reset and for two edges after it, as the
  // controller leaves Test-Logic-Reset from the third edge only
  task automatic pulse_tap_reset(input realtime length);
    tap_trst_n = 1'b0;
    u_tap.tms = 1'b1;
    #(length);
    tap_trst_n = 1'b1;
  endtask

  // The first TAP access after a reset: IDCODE is selected, so a DR scan reads it
  task automatic tap_after_reset();
    repeat (2) @(posedge tap_tck);
    u_tap.idle(1);
    tap_expect_idcode(1'b1);
  endtask

  // An APB access presented within 3 cycles of a reset is held until the
  // register side is out of reset, or ends with PSLVERR and reads 0
  task automatic apb_first_after_reset(input string which);
    logic [31:0] data;
    logic        error;
    logic        abandoned;
    u_apb.access(1'b0, REG_ID, 32'd0, 1'b1, data, error, abandoned);
    if (!(error && data == 32'd0) && !(!error && data == ID_VALUE))
      bench_fail($sformatf("the APB read in the first cycle after the %0s gave 0x%08h with PSLVERR %0d",
                           which, data, error));
  endtask

  // TAP

  task automatic tap_expect_idcode(input bit after_reset, input int pause = -1);
    logic [3:0]  captured;
    logic [31:0] value;
    if (!after_reset) begin
      u_tap.scan_ir(IR_IDCODE, captured, (pause >= 0) ? 1 : -1);
      if (captured != 4'b0001) bench_fail($sformatf("Capture-IR loaded %b, expected 0001", captured));
    end
    u_tap.scan_dr(32, 32'd0, value, pause);
    if (value != IDCODE_VALUE) bench_fail($sformatf("IDCODE reads 0x%08h", value));
  endtask

  // BIST_CTRL bit 0 START, bit 1 ABORT
  task automatic bist_control(input logic [1:0] request);
    logic [3:0]  captured;
    logic [31:0] value;
    u_tap.scan_ir(IR_BIST_CTRL, captured);
    u_tap.scan_dr(2, {30'd0, request}, value);
  endtask

  task automatic bist_start();
    bist_control(2'b01);
  endtask

  task automatic bist_status(output logic [19:0] status, output realtime captured_at);
    logic [3:0]  captured;
    logic [31:0] value;
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    u_tap.scan_dr(20, 32'd0, value);
    status = value[19:0];
    captured_at = u_tap.capture_time;
  endtask

endmodule
