// Reset, BIST and start-state runs of the ovf_top testbench
`timescale 1ns/1ps

module ovf_tb_upset
  import ovf_tb_pkg::*;
();

  realtime armed_at = 0.0;

  // Camera sources and the height source report their first handshake from now on
  function automatic void arm_watch();
    armed_at = $realtime;
    ovf_tb.u_height.watch = 1'b1;
    ovf_tb.u_height.watch_first = 0.0;
    ovf_tb.u_cam_n.watch = 1'b1;
    ovf_tb.u_cam_n.watch_first = 0.0;
    ovf_tb.u_cam_e.watch = 1'b1;
    ovf_tb.u_cam_e.watch_first = 0.0;
    ovf_tb.u_cam_s.watch = 1'b1;
    ovf_tb.u_cam_s.watch_first = 0.0;
    ovf_tb.u_cam_w.watch = 1'b1;
    ovf_tb.u_cam_w.watch_first = 0.0;
  endfunction

  // No handshake between arming and the last time BIST was seen running
  function automatic void check_watch(input realtime running_until);
    realtime first [5];
    first[0] = ovf_tb.u_height.watch_first;
    first[1] = ovf_tb.u_cam_n.watch_first;
    first[2] = ovf_tb.u_cam_e.watch_first;
    first[3] = ovf_tb.u_cam_s.watch_first;
    first[4] = ovf_tb.u_cam_w.watch_first;
    if (running_until <= armed_at) bench_fail("BIST was not seen running");
    for (int i = 0; i < 5; i++)
      if (first[i] != 0.0 && first[i] < running_until)
        bench_fail($sformatf("%0s accepted at %0.3f ns while BIST ran",
                             (i == 0) ? "hgt_ready" : {"cam_", camera_name[i - 1], "_ready"}, first[i]));
    ovf_tb.u_height.watch = 1'b0;
    ovf_tb.u_cam_n.watch = 1'b0;
    ovf_tb.u_cam_e.watch = 1'b0;
    ovf_tb.u_cam_s.watch = 1'b0;
    ovf_tb.u_cam_w.watch = 1'b0;
  endfunction

  // Start BIST in mid-row and present discard traffic while it runs
  task automatic enter_bist();
    ovf_tb.u_height.abandon_ok = 1'b1;
    ovf_tb.u_check.hold = 1'b1;
    ovf_tb.bist_start();
    ovf_tb.abandon_cameras(4'hF, 4);
    while (!ovf_tb.u_height.idle()) @(posedge ovf_tb.core_clk);
    ovf_tb.u_height.present_garbage(1);
    // cameras may still hand over beats while the pipeline drains
    #2000.0;
    arm_watch();
  endtask

  task automatic leave_bist();
    ovf_tb.u_check.hold = 1'b0;
    ovf_tb.u_height.abandon_ok = 1'b0;
  endtask

  // Core reset, each camera reset, APB reset, TAP reset and all of them, each in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic        error;
    logic        abandoned;
    logic [43:0] word;
    logic [19:0] status;
    realtime     ends;
    realtime     captured;
    realtime     running;
    ovf_tb.setup(CASE_ODD5);

    // core reset in row 2, with an APB read during it
    ovf_tb.present_first(CASE_ODD5, 0, 4'hF, 0);
    ovf_tb.wait_accept(0, 100, 2);
    #2.0;
    fork
      ovf_tb.pulse_core_reset(RESET_NS);
      begin
        @(negedge ovf_tb.apb_pclk);
        ovf_tb.u_apb.access(1'b0, REG_ID, 32'd0, 1'b1, data, error, abandoned);
        if (!error || data != 32'd0)
          bench_fail($sformatf("an APB read during the core reset gave 0x%08h with PSLVERR %0d", data, error));
        if (ovf_tb.u_apb.access_cycles > 8)
          bench_fail($sformatf("an APB read during the core reset took %0d cycles", ovf_tb.u_apb.access_cycles));
      end
    join
    ovf_tb.apb_first_after_reset("core reset");
    ovf_tb.abandon_cameras(4'hF, 4);
    ovf_tb.expect_reset_values();
    ovf_tb.configure(CASE_ODD5);
    ovf_tb.present_first(CASE_ODD5, 1, 4'hF, 1);

    // each camera reset in the middle of row 2 of its own strip, back at the next
    for (int tag = 2; tag <= 6; tag++) begin
      ovf_tb.queue_cameras(4'hF, CASE_ODD5, tag, tag);
      ovf_tb.queue_strip(CASE_ODD5, tag, 4'hF);
    end
    for (int c = 0; c < 4; c++) begin
      ovf_tb.wait_accept(2 + c, 128, 2);
      #1.5;
      ovf_tb.pulse_camera_reset(c, RESET_NS);
    end
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
    ovf_tb.clear_lost();

    // APB reset while a coefficient write waits for a pending commit: the
    // write is cancelled, so the coefficient keeps its value
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 7, 7);
    ovf_tb.queue_strip(CASE_ODD5, 7, 4'hF);
    ovf_tb.wait_accept(7, 0, 1);
    ovf_tb.apb_write(REG_COMMIT, 32'h1);
    word = {coef_addr(0, 0, 3), 32'd0};
    for (int i = 0; i < ovf_tb.u_cases.writes[CASE_ODD5]; i++)
      if (ovf_tb.u_cases.setting[CASE_ODD5][i][43:32] == word[43:32]) word = ovf_tb.u_cases.setting[CASE_ODD5][i];
    fork
      begin
        ovf_tb.u_apb.access(1'b1, word[43:32], word[31:0] ^ 32'h1, 1'b0, data, error, abandoned);
        if (!abandoned) bench_fail("a coefficient write completed while its commit was pending");
      end
      begin
        repeat (8) @(posedge ovf_tb.apb_pclk);
        #3.0;
        ovf_tb.pulse_apb_reset(RESET_NS);
        ovf_tb.apb_first_after_reset("APB reset");
      end
    join
    ovf_tb.apb_expect(REG_CTRL, 32'hF);
    ovf_tb.apb_expect(REG_PRIME_LIMIT, 32'(PRIME_LIMIT_RESET));
    ovf_tb.apb_expect(REG_NORM_S, ovf_tb.u_cases.setting[CASE_ODD5][2][31:0]);
    ovf_tb.apb_expect(word[43:32], readback_value(word[43:32], word[31:0]));
    if (ovf_tb.u_check.accept_strip != 7) bench_fail("strip 7 ended before the APB reset was checked");
    ovf_tb.apb_expect(REG_COMMIT, 32'h1);
    ovf_tb.wait_idle();

    // a core reset ends a coefficient write that waits for a pending commit
    // with PSLVERR within 8 cycles
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 8, 8);
    ovf_tb.queue_strip(CASE_ODD5, 8, 4'hF);
    ovf_tb.wait_accept(8, 0, 1);
    ovf_tb.apb_write(REG_COMMIT, 32'h1);
    fork
      begin
        ovf_tb.u_apb.access(1'b1, word[43:32], word[31:0] ^ 32'h1, 1'b0, data, error, abandoned);
        if (abandoned || !error || $realtime > ends)
          bench_fail($sformatf("a coefficient write waiting for its commit ended %0.0f ns after a core reset with PSLVERR %0d",
                               $realtime - ends + 8 * APB_NS, error));
      end
      begin
        ovf_tb.wait_accept(8, 100, 2);
        #2.0;
        ends = $realtime + 8 * APB_NS;
        ovf_tb.pulse_core_reset(RESET_NS);
      end
    join
    ovf_tb.apb_first_after_reset("core reset");
    ovf_tb.abandon_cameras(4'hF, 4);
    ovf_tb.expect_reset_values();
    ovf_tb.configure(CASE_ODD5);
    ovf_tb.present_first(CASE_ODD5, 9, 4'hF, 9);

    // TAP reset while BIST runs in mid-traffic
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 10, 10);
    ovf_tb.queue_strip(CASE_ODD5, 10, 4'hF);
    ovf_tb.wait_accept(10, 64, 2);
    enter_bist();
    ovf_tb.apb_expect(REG_COMMIT, 32'h0);
    ovf_tb.bist_status(status, captured);
    if (!status[1]) bench_fail($sformatf("BIST_STATUS reads 0x%05h after START", status));
    running = captured;
    #10000.0;
    ovf_tb.u_check.void_cameras($realtime);
    ovf_tb.pulse_tap_reset(RESET_NS);
    ovf_tb.tap_after_reset();
    ovf_tb.bist_status(status, captured);
    if (status != 20'h0) bench_fail($sformatf("BIST_STATUS reads 0x%05h after the TAP reset", status));
    check_watch(running);
    leave_bist();
    ovf_tb.apb_expect(REG_STATUS, 32'h0, 32'h200);
    ovf_tb.present_first(CASE_ODD5, 11, 4'hF, 11);

    // every reset at once in row 3
    ovf_tb.wait_accept(11, 200, 3);
    #1.3;
    ovf_tb.u_check.core_reset($realtime);
    for (int c = 0; c < 4; c++) ovf_tb.u_check.camera_reset(c, $realtime);
    ovf_tb.core_rst_n = 1'b0;
    ovf_tb.cam_rst_n = 4'h0;
    ovf_tb.apb_presetn = 1'b0;
    ovf_tb.tap_trst_n = 1'b0;
    ovf_tb.u_tap.tms = 1'b1;
    #(RESET_NS);
    ovf_tb.core_rst_n = 1'b1;
    ovf_tb.cam_rst_n = 4'hF;
    ovf_tb.apb_presetn = 1'b1;
    ovf_tb.tap_trst_n = 1'b1;
    fork
      ovf_tb.apb_first_after_reset("resets");
      ovf_tb.tap_after_reset();
    join
    ovf_tb.abandon_cameras(4'hF, 4);
    ovf_tb.expect_reset_values();
    ovf_tb.configure(CASE_ODD5);
    ovf_tb.present_first(CASE_ODD5, 12, 4'hF, 12);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  function automatic void delay_camera(input int camera, input int cycles);
    case (camera)
      0: ovf_tb.u_cam_n.delay_next(cycles);
      1: ovf_tb.u_cam_e.delay_next(cycles);
      2: ovf_tb.u_cam_s.delay_next(cycles);
      default: ovf_tb.u_cam_w.delay_next(cycles);
    endcase
  endfunction

  // A camera reset swept over consecutive core cycles after a strip marker
  // handshake (offsets 0 to 11) and after a row count update (0 to 5), one
  // strip after the other and one camera after the other
  task automatic run_sweep();
    localparam int MARKER_OFFSETS = 12;
    localparam int ROW_OFFSETS = 6;
    localparam int ITERATIONS = MARKER_OFFSETS + ROW_OFFSETS;
    localparam int STRIPS = ITERATIONS + 3;
    localparam int RESTART_DELAY = 780;
    logic [3:0] require [STRIPS];
    int camera;
    int strip;
    int offset;
    ovf_tb.setup(CASE_ODD3);

    // after a marker reset the camera skips the next strip, after a row reset it rejoins there
    for (int tag = 0; tag < STRIPS; tag++) require[tag] = 4'hF;
    for (int i = 0; i < MARKER_OFFSETS; i++) require[i + 2][i % 4] = 1'b0;
    ovf_tb.present_first(CASE_ODD3, 0, require[0], 0);
    for (int tag = 1; tag < STRIPS; tag++) begin
      ovf_tb.queue_cameras(4'hF, CASE_ODD3, tag, tag);
      ovf_tb.queue_strip(CASE_ODD3, tag, require[tag]);
    end

    for (int i = 0; i < ITERATIONS; i++) begin
      camera = i % 4;
      strip = i + 1;
      if (i < MARKER_OFFSETS) begin
        offset = i;
        while (ovf_tb.u_check.last_marker_tag[camera] != strip + 1) @(posedge ovf_tb.core_clk);
      end else begin
        offset = i - MARKER_OFFSETS;
        while (!(ovf_tb.u_check.last_row_tag[camera] == strip &&
                 ovf_tb.u_check.last_row_index[camera] == ovf_tb.u_cases.rows[CASE_ODD3] + WINDOW_ROWS - 1))
          @(posedge ovf_tb.core_clk);
      end
      repeat (offset) @(posedge ovf_tb.core_clk);
      #1.0;
      ovf_tb.pulse_camera_reset(camera, RESET_NS);
      // the camera's next marker then meets the start of the strip it skips
      if (i < MARKER_OFFSETS) delay_camera(camera, RESTART_DELAY);
    end
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  // Arbitrary start state and traffic, resets in random order, then clean strips
  task automatic run_random();
    realtime start [7];
    realtime length [7];
    realtime core_end;
    realtime last_end;
    ovf_tb.core_rst_n = 1'b1;
    ovf_tb.cam_rst_n = 4'hF;
    ovf_tb.apb_presetn = 1'b1;
    ovf_tb.tap_trst_n = 1'b1;

    // resets 0 core, 1 to 4 cameras, 5 APB, 6 TAP
    last_end = 0.0;
    for (int i = 0; i < 7; i++) begin
      start[i] = 50.0 + real'($urandom % 600);
      length[i] = RESET_NS + real'($urandom % 300);
      if (start[i] + length[i] > last_end) last_end = start[i] + length[i];
    end
    core_end = start[0] + length[0];

    // a strip marker is random only while a later reset still clears it
    ovf_tb.u_height.random_first_until = core_end - 20.0;
    ovf_tb.u_cam_n.random_first_until = ((start[1] + length[1] > core_end) ? start[1] + length[1] : core_end) - 20.0;
    ovf_tb.u_cam_e.random_first_until = ((start[2] + length[2] > core_end) ? start[2] + length[2] : core_end) - 20.0;
    ovf_tb.u_cam_s.random_first_until = ((start[3] + length[3] > core_end) ? start[3] + length[3] : core_end) - 20.0;
    ovf_tb.u_cam_w.random_first_until = ((start[4] + length[4] > core_end) ? start[4] + length[4] : core_end) - 20.0;
    ovf_tb.u_height.random_traffic = 1'b1;
    ovf_tb.u_cam_n.random_traffic = 1'b1;
    ovf_tb.u_cam_e.random_traffic = 1'b1;
    ovf_tb.u_cam_s.random_traffic = 1'b1;
    ovf_tb.u_cam_w.random_traffic = 1'b1;

    fork
      begin #(start[0]); ovf_tb.core_rst_n = 1'b0; #(length[0]); ovf_tb.core_rst_n = 1'b1; end
      begin #(start[1]); ovf_tb.cam_rst_n[0] = 1'b0; #(length[1]); ovf_tb.cam_rst_n[0] = 1'b1; end
      begin #(start[2]); ovf_tb.cam_rst_n[1] = 1'b0; #(length[2]); ovf_tb.cam_rst_n[1] = 1'b1; end
      begin #(start[3]); ovf_tb.cam_rst_n[2] = 1'b0; #(length[3]); ovf_tb.cam_rst_n[2] = 1'b1; end
      begin #(start[4]); ovf_tb.cam_rst_n[3] = 1'b0; #(length[4]); ovf_tb.cam_rst_n[3] = 1'b1; end
      begin #(start[5]); ovf_tb.apb_presetn = 1'b0; #(length[5]); ovf_tb.apb_presetn = 1'b1; end
      begin #(start[6]); ovf_tb.tap_trst_n = 1'b0; #(length[6]); ovf_tb.tap_trst_n = 1'b1; end
    join
    ovf_tb.u_height.random_traffic = 1'b0;
    ovf_tb.u_cam_n.random_traffic = 1'b0;
    ovf_tb.u_cam_e.random_traffic = 1'b0;
    ovf_tb.u_cam_s.random_traffic = 1'b0;
    ovf_tb.u_cam_w.random_traffic = 1'b0;

    // judged from here on
    ovf_tb.wait_cycles(8);
    ovf_tb.enable_checks();
    ovf_tb.u_check.void_cameras($realtime);
    ovf_tb.u_tap.reset_by_tms();
    ovf_tb.tap_expect_idcode(1'b0);
    ovf_tb.expect_reset_values();
    ovf_tb.configure(CASE_ODD3);
    ovf_tb.present_first(CASE_ODD3, 0, 4'hF, 0);
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 1, 1);
    ovf_tb.queue_strip(CASE_ODD5, 1, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  // BIST from the TAP in mid-traffic, aborted, run again to the end, then a clean strip
  task automatic run_bist();
    logic [3:0]  captured_ir;
    logic [31:0] value;
    logic [19:0] status;
    realtime     captured;
    realtime     running;
    int          polls;
    ovf_tb.setup(CASE_ODD5);
    ovf_tb.present_first(CASE_ODD5, 0, 4'hF, 0);
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 1, 1);
    ovf_tb.queue_strip(CASE_ODD5, 1, 4'hF);
    ovf_tb.wait_accept(1, 100, 2);
    #1.0;
    enter_bist();

    // registers stay reachable and untouched
    ovf_tb.apb_expect(REG_STATUS, 32'h200, 32'h200);
    ovf_tb.apb_expect(REG_CTRL, 32'hF);
    ovf_tb.u_tap.scan_ir(IR_BIST_CTRL, captured_ir);
    ovf_tb.u_tap.scan_dr(2, 32'd0, value);
    if (value[1:0] != 2'b10) bench_fail($sformatf("BIST_CTRL captures %b while BIST runs", value[1:0]));
    running = ovf_tb.u_tap.capture_time;

    // ABORT ends the run with DONE left 0
    ovf_tb.bist_control(2'b10);
    ovf_tb.bist_status(status, captured);
    if (status != 20'h0) bench_fail($sformatf("BIST_STATUS reads 0x%05h after ABORT", status));
    check_watch(running);
    ovf_tb.u_check.void_cameras(running);

    // a full run, with discard traffic waiting again
    ovf_tb.u_height.present_garbage(1);
    ovf_tb.abandon_cameras(4'hF, 4);
    ovf_tb.bist_start();
    #2000.0;
    arm_watch();
    running = armed_at;
    polls = 0;
    do begin
      ovf_tb.bist_status(status, captured);
      if (status[1]) running = captured;
      polls++;
      if (polls > 200) bench_fail("BIST did not finish");
    end while (!status[0]);
    if (status != 20'h1) bench_fail($sformatf("BIST_STATUS reads 0x%05h at the end", status));
    check_watch(running);
    ovf_tb.u_check.void_cameras(running);
    leave_bist();

    // IDCODE through Pause-IR and Pause-DR
    ovf_tb.tap_expect_idcode(1'b0, 13);
    ovf_tb.apb_expect(REG_STATUS, 32'h0, 32'h300);
    ovf_tb.present_first(CASE_ODD5, 2, 4'hF, 2);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  // Camera n reset after its next strip's marker: invalid for that strip only.
  // It restarts once strip 3 is pending, so its marker for strip 4 is taken
  // as one strip ahead.
  task automatic run_numbering();
    ovf_tb.setup(CASE_ODD5);
    ovf_tb.present_first(CASE_ODD5, 1, 4'hF, 1);
    for (int tag = 2; tag <= 4; tag++) begin
      ovf_tb.queue_cameras(4'hF, CASE_ODD5, tag, tag);
      ovf_tb.queue_strip(CASE_ODD5, tag, (tag == 3) ? 4'hE : 4'hF);
    end
    while (ovf_tb.u_check.last_marker_tag[0] != 3) @(posedge ovf_tb.core_clk);
    if (ovf_tb.u_check.accept_strip != 1)
      bench_fail("camera n sent strip 3's marker outside height strip 2");
    #1.0;
    ovf_tb.pulse_camera_reset(0, RESET_NS);
    ovf_tb.u_cam_n.delay_next(800);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

endmodule
