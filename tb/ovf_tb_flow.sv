// Traffic runs of the ovf_top testbench
`timescale 1ns/1ps

module ovf_tb_flow
  import ovf_tb_pkg::*;
();

  // settings of the commit and strips runs
  localparam real SLOW_CORE     = 3.0;
  localparam int  SURPLUS_ROWS  = 20;
  localparam int  SLOW_IDLE     = 300;
  localparam int  DISCARD_BEATS = 17 * BEATS;

  // Two textured strips back to back at the line rate
  task automatic run_workload();
    real rate;
    ovf_tb.setup(CASE_WORKLOAD_A);
    ovf_tb.u_check.check_latency = 1'b1;

    ovf_tb.present_first(CASE_WORKLOAD_A, 0, 4'hF, 0);
    ovf_tb.queue_cameras(4'hF, CASE_WORKLOAD_B, 1, 1);
    ovf_tb.queue_strip(CASE_WORKLOAD_B, 1, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();

    rate = ovf_tb.u_check.rate_mpixel(0, 2);
    $display("FIGURE fused_mpixel_per_s %0.3f", rate);
    $display("FIGURE latency_max_cycles %0d", ovf_tb.u_check.latency_max);
    if (rate < GOAL_MPIXEL)
      bench_fail($sformatf("fused rate %0.3f Mpixel/s is below %0.1f", rate, GOAL_MPIXEL));
  endtask

  // Coefficients of the next strip committed while a strip runs
  task automatic run_commit();
    int          first_coef;
    int          count;
    int          slot;
    logic [43:0] word;
    logic [43:0] other;
    realtime     started;
    realtime     last_feed;
    bit          written;
    ovf_tb.setup(CASE_COMMIT_A);
    count = ovf_tb.u_cases.writes[CASE_COMMIT_A];
    if (ovf_tb.u_cases.writes[CASE_COMMIT_B] != count)
      bench_fail("commit_a and commit_b differ in their configuration writes");
    first_coef = -1;
    for (int i = 0; i < count; i++) begin
      word = ovf_tb.u_cases.setting[CASE_COMMIT_A][i];
      other = ovf_tb.u_cases.setting[CASE_COMMIT_B][i];
      if (word[43:32] != other[43:32] || (word[43:32] < 12'h100 && word != other))
        bench_fail($sformatf("commit_b differs from commit_a outside the coefficients at write %0d", i));
      if (first_coef < 0 && word[43:32] >= 12'h100) first_coef = i;
    end

    // Registers read back as written, and with no strip in progress the
    // commit is copied at once. The reads run back to back with the core
    // clock at a third of its rate, where each access takes several APB
    // cycles on the core side.
    ovf_tb.set_core_clock(SLOW_CORE * ovf_tb.period_ns);
    restart_cameras();
    for (int i = 0; i < count - 1; i++) begin
      word = ovf_tb.u_cases.setting[CASE_COMMIT_A][i];
      ovf_tb.apb_expect(word[43:32], readback_value(word[43:32], word[31:0]));
    end
    ovf_tb.apb_expect(REG_COMMIT, 32'h0);
    ovf_tb.set_core_clock(ovf_tb.period_ns);

    // commit_b's shadow sets are written while strip 0 waits and runs
    ovf_tb.present_first(CASE_COMMIT_A, 1, 4'hF, 0);
    ovf_tb.queue_cameras(4'hF, CASE_COMMIT_B, 2, 1);
    for (int i = first_coef; i < count - 1; i++) begin
      other = ovf_tb.u_cases.setting[CASE_COMMIT_B][i];
      ovf_tb.apb_write(other[43:32], other[31:0]);
    end
    ovf_tb.wait_accept(0, 0, 1);
    ovf_tb.apb_write(REG_COMMIT, 32'hF);
    if (ovf_tb.u_check.accept_strip != 0) bench_fail("strip 0 ended before its commit request");
    ovf_tb.apb_expect(REG_COMMIT, 32'hF);

    // a shadow read does not wait, a shadow write waits for the end of strip 0
    started = $realtime;
    ovf_tb.apb_expect(other[43:32], readback_value(other[43:32], other[31:0]));
    if ($realtime - started > 400.0) bench_fail("a coefficient read waited for the pending commit");
    written = 1'b0;
    fork
      begin
        ovf_tb.apb_write(other[43:32], other[31:0]);
        written = 1'b1;
      end
      begin
        while (!written && !ovf_tb.u_check.strip_done(0)) @(posedge ovf_tb.core_clk);
        for (int i = 0; i < 200 && !written; i++) @(posedge ovf_tb.core_clk);
        if (!written) bench_fail("a coefficient write still waits for the commit after the end of strip 0");
      end
    join
    slot = ovf_tb.u_check.slot_of(0);
    last_feed = ovf_tb.u_check.s_decision[slot][ovf_tb.u_cases.rows[CASE_COMMIT_A] - 1] + (WIDTH - 1) * ovf_tb.period_ns;
    if ($realtime < last_feed)
      bench_fail("a coefficient write completed while its camera's commit was pending");
    if ($realtime > last_feed + 200.0 * ovf_tb.period_ns)
      bench_fail($sformatf("a coefficient write waited %0.0f ns past the end of the strip", $realtime - last_feed));
    ovf_tb.apb_expect(REG_COMMIT, 32'h0);

    ovf_tb.queue_strip(CASE_COMMIT_B, 2, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  // Every camera reset on the slow core clock and released just after a core
  // edge, so that the core side's reset synchronizer comes out last and sets
  // the earliest cam_ready. Then 17 rows of discard beats with the core clock
  // stopped. Discarding needs nothing from the core side, so every beat must
  // be taken at once although 16 rows would fill the window.
  task automatic restart_cameras();
    realtime deadline;
    @(posedge ovf_tb.core_clk);
    #1.0;
    for (int c = 0; c < 4; c++) ovf_tb.u_check.camera_reset(c, $realtime);
    ovf_tb.cam_rst_n = 4'h0;
    #(7 * ovf_tb.core_clock_ns);
    ovf_tb.cam_rst_n = 4'hF;

    deadline = $realtime + 20.0 * ovf_tb.core_clock_ns;
    while (ovf_tb.u_cam_n.live_edges >= 0 || ovf_tb.u_cam_e.live_edges >= 0 ||
           ovf_tb.u_cam_s.live_edges >= 0 || ovf_tb.u_cam_w.live_edges >= 0) begin
      @(posedge ovf_tb.cam_clk[0]);
      if ($realtime > deadline) bench_fail("a camera took no beat after its reset on the slow core clock");
    end

    ovf_tb.hold_core_clock(1'b1);
    ovf_tb.abandon_cameras(4'hF, DISCARD_BEATS);
    set_must_take(1'b1);
    repeat (DISCARD_BEATS + 8) @(posedge ovf_tb.cam_clk[0]);
    if (!ovf_tb.u_cam_n.idle() || !ovf_tb.u_cam_e.idle() || !ovf_tb.u_cam_s.idle() || !ovf_tb.u_cam_w.idle())
      bench_fail($sformatf("the cameras did not take %0d discard beats with the core clock stopped", DISCARD_BEATS));
    set_must_take(1'b0);
    ovf_tb.hold_core_clock(1'b0);
  endtask

  function automatic void set_must_take(input bit value);
    ovf_tb.u_cam_n.must_take = value;
    ovf_tb.u_cam_e.must_take = value;
    ovf_tb.u_cam_s.must_take = value;
    ovf_tb.u_cam_w.must_take = value;
  endfunction

  // Disabled cameras carry weight 0 and are not waited for
  task automatic run_disable();
    ovf_tb.setup(CASE_ODD3);

    // camera n off and silent
    ovf_tb.apb_write(REG_CTRL, 32'hE);
    ovf_tb.present_first(CASE_ODD3, 0, 4'hE, 0, 4'hE);
    ovf_tb.wait_accept(0, 128, 1);
    ovf_tb.apb_expect(REG_STATUS, 32'h10E, 32'h10F);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();

    // n back
    ovf_tb.apb_write(REG_CTRL, 32'hF);
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 1, 1);
    ovf_tb.queue_strip(CASE_ODD5, 1, 4'hF);
    ovf_tb.wait_idle();

    // every camera off while all of them stream
    ovf_tb.apb_write(REG_CTRL, 32'h0);
    ovf_tb.queue_cameras(4'hF, CASE_FLAT, 2, 2);
    ovf_tb.queue_strip(CASE_FLAT, 2, 4'h0);
    ovf_tb.wait_idle();

    // n and s only, e and w streaming
    ovf_tb.apb_write(REG_CTRL, 32'h5);
    ovf_tb.queue_cameras(4'hF, CASE_FLAT, 3, 3);
    ovf_tb.queue_strip(CASE_FLAT, 3, 4'h5);
    ovf_tb.wait_accept(3, 64, 1);
    ovf_tb.apb_expect(REG_STATUS, 32'h105, 32'h10F);
    ovf_tb.wait_idle();

    ovf_tb.apb_write(REG_CTRL, 32'hF);
    ovf_tb.queue_cameras(4'hF, CASE_ODD3, 0, 4);
    ovf_tb.queue_strip(CASE_ODD3, 0, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
    ovf_tb.apb_expect(REG_STATUS, 32'h0, 32'h1F0);
  endtask

  // Late, stopped and dropping cameras, and the two strip-start faults of the protocol model
  task automatic run_late();
    int slot;
    ovf_tb.setup(CASE_ODD5);
    ovf_tb.present_first(CASE_ODD5, 0, 4'hF, 0);

    // e starts 2 us after strip 1 is presented: the strip waits for it
    ovf_tb.queue_cameras(4'hD, CASE_ODD5, 1, 1);
    ovf_tb.queue_strip(CASE_ODD5, 1, 4'hF);
    ovf_tb.wait_presented(1);
    ovf_tb.queue_camera(1, CASE_ODD5, 1, 1, 0, 0, 0, 200);
    ovf_tb.wait_idle();
    slot = ovf_tb.u_check.slot_of(1);
    if (ovf_tb.u_check.s_accept[slot] < ovf_tb.u_check.s_present[slot] + 1000.0 * ovf_tb.period_ns)
      bench_fail("strip 1 did not wait for the late camera");

    // s sends nothing: strip 2 starts at the prime limit without it
    ovf_tb.apb_write(REG_PRIME_LIMIT, 32'h18);
    ovf_tb.queue_cameras(4'hB, CASE_ODD5, 2, 2);
    ovf_tb.queue_strip(CASE_ODD5, 2, 4'hB);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
    ovf_tb.clear_lost();
    ovf_tb.check_lost();

    // w stops after 16 rows, so it drops out at row 2
    ovf_tb.apb_write(REG_PRIME_LIMIT, 32'h60);
    ovf_tb.queue_cameras(4'h7, CASE_ODD5, 3, 3);
    ovf_tb.queue_camera(3, CASE_ODD5, 3, 3, 16);
    ovf_tb.queue_strip(CASE_ODD5, 3, 4'h7);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
    ovf_tb.clear_lost();

    // n ends strip 4 with slow surplus rows and sends strip 5's marker right
    // after the last of them, while strip 5 is pending. Its first 15 rows then
    // come slowly, and the strip must wait for all of them.
    ovf_tb.queue_cameras(4'hE, CASE_ODD5, 4, 4);
    ovf_tb.queue_camera(0, CASE_ODD5, 4, 4, 25, 300, 19);
    ovf_tb.queue_cameras(4'hE, CASE_ODD5, 5, 5);
    ovf_tb.queue_camera(0, CASE_ODD5, 5, 5, 0, 60, 0);
    ovf_tb.queue_strip(CASE_ODD5, 4, 4'hF);
    ovf_tb.queue_strip(CASE_ODD5, 5, 4'hF);
    ovf_tb.wait_idle();
    slot = ovf_tb.u_check.slot_of(5);
    if (ovf_tb.u_check.tag_marker(0, 5) <= ovf_tb.u_check.s_present[slot])
      bench_fail("camera n's marker for strip 5 came before the strip was presented");

    // e misses strip 6's start with slow rows and a short limit, so its
    // marker is dropped, and it must rejoin at strip 7
    ovf_tb.apb_write(REG_PRIME_LIMIT, 32'h18);
    ovf_tb.queue_cameras(4'hD, CASE_ODD5, 6, 6);
    ovf_tb.queue_strip(CASE_ODD5, 6, 4'hD);
    ovf_tb.wait_presented(6);
    ovf_tb.queue_camera(1, CASE_ODD5, 6, 6, 0, 100, 0);
    ovf_tb.queue_camera(1, CASE_ODD5, 7, 7);
    ovf_tb.wait_accept(6, 0, 0);
    ovf_tb.apb_write(REG_PRIME_LIMIT, 32'h40);
    ovf_tb.queue_cameras(4'hD, CASE_ODD5, 7, 7);
    ovf_tb.queue_strip(CASE_ODD5, 7, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  // Odd camera strip lengths back to back, surplus and missing camera rows
  task automatic run_strips();
    int slot;
    ovf_tb.setup(CASE_ODD3);

    ovf_tb.present_first(CASE_ODD3, 2, 4'hF, 0);
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 3, 1);

    // e sends 17 rows past its 17
    ovf_tb.queue_cameras(4'hD, CASE_ODD3, 0, 2);
    ovf_tb.queue_camera(1, CASE_ODD3, 0, 2, 2 * 17);
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 1, 3);

    // s sends 17 of 19 rows, so rows 3 and 4 lack one
    ovf_tb.queue_cameras(4'hB, CASE_ODD5, 2, 4);
    ovf_tb.queue_camera(2, CASE_ODD5, 2, 4, 17);
    ovf_tb.queue_cameras(4'hF, CASE_ODD3, 3, 5);

    ovf_tb.queue_strip(CASE_ODD5, 3, 4'hF);
    ovf_tb.queue_strip(CASE_ODD3, 0, 4'hF);
    ovf_tb.queue_strip(CASE_ODD5, 1, 4'hF);
    ovf_tb.queue_strip(CASE_ODD5, 2, 4'hF);
    ovf_tb.queue_strip(CASE_ODD3, 3, 4'hF);

    // Every camera two rows short on slow height rows, so that the next
    // marker is held when row 2 starts, whose rows are all there. Then 15
    // rows only, so that the marker after them waits behind the held one.
    for (int c = 0; c < 4; c++) begin
      ovf_tb.queue_camera(c, CASE_ODD5, 0, 6, 17);
      ovf_tb.queue_camera(c, CASE_ODD5, 1, 7, 15);
      ovf_tb.queue_camera(c, CASE_ODD3, 2, 8, 17 + SURPLUS_ROWS);
    end
    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 3, 9);
    ovf_tb.queue_strip(CASE_ODD5, 0, 4'hF, SLOW_IDLE);
    wait_markers(8, NEVER);
    slot = ovf_tb.u_check.slot_of(ovf_tb.u_check.strips - 1);
    for (int c = 0; c < 4; c++)
      if (ovf_tb.u_check.s_decision[slot][2] == NEVER ||
          ovf_tb.u_check.tag_marker(c, 7) > ovf_tb.u_check.s_decision[slot][2] - 2 * START_SLACK * ovf_tb.period_ns)
        bench_fail($sformatf("cam_%s sent the marker of tag 7 too late for row 2 of strip %0d",
                             camera_name[c], ovf_tb.u_check.strips - 1));
    if (ovf_tb.u_check.markers_queued != 4)
      bench_fail($sformatf("%0d markers of tag 8 waited behind a held one, 4 expected", ovf_tb.u_check.markers_queued));
    ovf_tb.queue_strip(CASE_ODD5, 1, 4'hF);
    ovf_tb.queue_strip(CASE_ODD3, 2, 4'hF);
    ovf_tb.wait_idle();

    // surplus rows flow with no strip pending
    wait_markers(9, $realtime + (SURPLUS_ROWS + WINDOW_ROWS) * BEATS * CAMERA_NS);
    ovf_tb.queue_strip(CASE_ODD5, 3, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

  // Until every camera has sent the marker of a tag
  task automatic wait_markers(input int tag, input realtime deadline);
    int waiting;
    do begin
      @(posedge ovf_tb.core_clk);
      waiting = -1;
      for (int c = 0; c < 4; c++)
        if (waiting < 0 && ovf_tb.u_check.last_marker_tag[c] != tag) waiting = c;
      if (waiting >= 0 && $realtime > deadline)
        bench_fail($sformatf("cam_%s stalled: the marker of tag %0d is not sent by %0.0f ns",
                             camera_name[waiting], tag, deadline));
    end while (waiting >= 0);
  endtask

  // Footprints on every window edge, then steep normals and every exponent
  // of the normal. The cameras send first, since before the first strip
  // after a reset no marker counts as late.
  task automatic run_edges();
    ovf_tb.setup(CASE_EDGES);
    ovf_tb.queue_cameras(4'hF, CASE_EDGES, 0, 0);
    wait_markers(0, NEVER);
    ovf_tb.queue_strip(CASE_EDGES, 0, 4'hF);
    ovf_tb.wait_idle();

    ovf_tb.configure(CASE_STEEP);
    ovf_tb.queue_cameras(4'hF, CASE_STEEP, 1, 1);
    ovf_tb.queue_strip(CASE_STEEP, 1, 4'hF);
    ovf_tb.wait_idle();

    ovf_tb.configure(CASE_SLOPES);
    ovf_tb.queue_cameras(4'hF, CASE_SLOPES, 2, 2);
    ovf_tb.queue_strip(CASE_SLOPES, 2, 4'hF);
    ovf_tb.wait_idle();
    ovf_tb.check_lost();
  endtask

endmodule
