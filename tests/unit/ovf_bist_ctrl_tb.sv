// Unit testbench of ovf_bist_ctrl: full runs and aborts in each state before EXIT
`timescale 1ns/1ps

module ovf_bist_ctrl_tb;

  // March C- over 512 words: 5 writes and 5 reads per word and background
  localparam int ACCESSES = 2 * 5 * 512;
  localparam int RUN_LIMIT = 12000;
  localparam int ENTRY_LIMIT = 200;
  localparam int EXIT_LIMIT = 40;
  localparam int TOTAL_LIMIT = 60000;

  // cameras' acknowledge delays in core edges after bist_quiesce
  localparam int ACK_DELAY [4] = '{2, 2, 3, 5};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  // design under test
  logic        start = 1'b0;
  logic        abort = 1'b0;
  logic        tap_live = 1'b1;
  logic        bist_hold;
  logic        bist_en;
  logic        bist_quiesce;
  logic        bist_wr;
  logic        bist_rd;
  logic [8:0]  bist_addr;
  logic        bist_bg;
  logic        bist_val;
  logic        bist_clear;
  logic [3:0]  bist_quiesce_ack;
  logic [15:0] bist_fail = '0;
  logic [1:0]  lb_fail = '0;
  logic        done;
  logic        running;
  logic [17:0] fail;

  ovf_bist_ctrl dut (.*);

  // camera acknowledges
  // ack_hold keeps camera w from acknowledging, which holds the run in QUIESCE.
  logic       ack_hold = 1'b0;
  logic [7:0] ack_pipe [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) ack_pipe[i] <= '0;
    end else begin
      for (int i = 0; i < 4; i++) ack_pipe[i] <= {ack_pipe[i][6:0], bist_quiesce};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) bist_quiesce_ack[i] = ack_pipe[i][ACK_DELAY[i] - 1];
    if (ack_hold) bist_quiesce_ack[3] = 1'b0;
  end

  // monitor
  // Counts are taken from the values the controller's flops see at each edge.
  int   cycle = 0;
  int   writes = 0;
  int   reads = 0;
  int   checkerboard_reads = 0;
  int   collects = 0;
  int   clears = 0;
  int   stray_accesses = 0;
  int   late_accesses = 0;
  int   early_enables = 0;
  logic after_abort = 1'b0;
  logic bist_en_seen = 1'b0;
  int   run_cycles [$];
  int   exit_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bist_en_seen <= bist_en;
    if (bist_wr) writes <= writes + 1;
    if (bist_rd) reads <= reads + 1;
    if (bist_rd && bist_bg) checkerboard_reads <= checkerboard_reads + 1;
    if (dut.collect) collects <= collects + 1;
    if (bist_clear) clears <= clears + 1;
    if ((bist_wr || bist_rd) && !bist_en) stray_accesses <= stray_accesses + 1;
    if (bist_en && !bist_en_seen && !(bist_quiesce && &bist_quiesce_ack)) early_enables <= early_enables + 1;
    if (start) after_abort <= 1'b0;
    else if (abort) after_abort <= 1'b1;
    if (after_abort && (bist_wr || bist_rd)) late_accesses <= late_accesses + 1;
    if (cycle > TOTAL_LIMIT) begin
      $display("BISTCTRL FAIL: cycle limit of %0d reached", TOTAL_LIMIT);
      $fatal(1);
    end
  end

  // Stimulus is driven and outputs are read at the falling edge, away from the
  // controller's edge, because the two simulators order a resumed task and the
  // flops' updates differently at the same edge.
  task automatic fail_test(input string reason);
    $display("BISTCTRL FAIL: %s", reason);
    $fatal(1);
  endtask

  task automatic pulse_abort();
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
  endtask

  // start pulse, checked for running, hold and the fail clear
  task automatic begin_run(input string name);
    int clears_before;
    clears_before = clears;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!running || !bist_hold) fail_test($sformatf("%s: running %b, bist_hold %b one cycle after start",
                                                  name, running, bist_hold));
    if (done || fail != '0) fail_test($sformatf("%s: start leaves done %b, fail 0x%05h", name, done, fail));
    @(negedge clk);
    if (clears != clears_before + 1) fail_test($sformatf("%s: %0d bist_clear pulses at start",
                                                       name, clears - clears_before));
  endtask

  task automatic wait_enable(input string name);
    int waited = 0;
    while (!bist_en) begin
      @(negedge clk);
      waited++;
      if (waited > ENTRY_LIMIT) fail_test($sformatf("%s: bist_en not raised within %0d cycles", name, ENTRY_LIMIT));
    end
  endtask

  task automatic full_run(input string name);
    int writes_before;
    int reads_before;
    int checkerboard_before;
    int collects_before;
    int waited = 0;

    writes_before = writes;
    reads_before = reads;
    checkerboard_before = checkerboard_reads;
    collects_before = collects;
    begin_run(name);
    while (running) begin
      @(negedge clk);
      waited++;
      if (waited > RUN_LIMIT) fail_test($sformatf("%s: still running after %0d cycles", name, RUN_LIMIT));
    end
    @(negedge clk);

    if (!done || fail != '0) fail_test($sformatf("%s: done %b, fail 0x%05h at the end", name, done, fail));
    if (bist_en || bist_quiesce || bist_hold)
      fail_test($sformatf("%s: bist_en %b, bist_quiesce %b, bist_hold %b at the end",
                          name, bist_en, bist_quiesce, bist_hold));
    if (writes - writes_before != ACCESSES || reads - reads_before != ACCESSES)
      fail_test($sformatf("%s: %0d writes and %0d reads, expected %0d each",
                          name, writes - writes_before, reads - reads_before, ACCESSES));
    if (checkerboard_reads - checkerboard_before != ACCESSES / 2)
      fail_test($sformatf("%s: %0d checkerboard reads, expected %0d",
                          name, checkerboard_reads - checkerboard_before, ACCESSES / 2));
    if (collects - collects_before != 1)
      fail_test($sformatf("%s: collect strobes %0d, expected 1", name, collects - collects_before));
    run_cycles.push_back(waited);
  endtask

  // the run after an abort: exit within EXIT_LIMIT, no access, no status
  task automatic check_aborted(input string name);
    int collects_before;
    int waited = 0;

    collects_before = collects;
    pulse_abort();
    while (running) begin
      @(negedge clk);
      waited++;
      if (waited > EXIT_LIMIT) fail_test($sformatf("%s: still running %0d cycles after the abort", name, EXIT_LIMIT));
    end
    repeat (4) @(negedge clk);

    if (done || collects != collects_before)
      fail_test($sformatf("%s: done %b, collect strobes %0d after the abort",
                          name, done, collects - collects_before));
    if (fail != '0) fail_test($sformatf("%s: fail 0x%05h after the abort", name, fail));
    if (late_accesses != 0) fail_test($sformatf("%s: %0d accesses after the abort", name, late_accesses));
    if (bist_en || bist_quiesce || bist_hold)
      fail_test($sformatf("%s: bist_en %b, bist_quiesce %b, bist_hold %b after the abort",
                          name, bist_en, bist_quiesce, bist_hold));
    exit_cycles.push_back(waited);
  endtask

  initial begin
    int writes_before;
    int waited;

    // reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (running || done || bist_en || bist_quiesce || bist_wr || bist_rd || fail != '0)
      fail_test("outputs not idle after reset");

    // full run
    full_run("first run");

    // abort in MARCH, solid background
    begin_run("abort in MARCH");
    wait_enable("abort in MARCH");
    writes_before = writes;
    waited = 0;
    while (writes - writes_before < 1000) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) fail_test("abort in MARCH: fewer than 1000 writes after bist_en");
    end
    if (!bist_en || bist_bg || !(bist_wr || bist_rd)) fail_test("abort in MARCH: no access at the abort");
    check_aborted("abort in MARCH");

    // abort in MARCH, checkerboard background
    begin_run("abort in MARCH, checkerboard");
    waited = 0;
    while (!bist_bg) begin
      @(negedge clk);
      waited++;
      if (waited > RUN_LIMIT) fail_test("abort in MARCH, checkerboard: no checkerboard access");
    end
    repeat (700) @(negedge clk);
    if (!bist_en || !bist_bg || !(bist_wr || bist_rd))
      fail_test("abort in MARCH, checkerboard: no access at the abort");
    check_aborted("abort in MARCH, checkerboard");

    // abort in DRAIN
    begin_run("abort in DRAIN");
    repeat (20) @(negedge clk);
    if (bist_quiesce || bist_en) fail_test("abort in DRAIN: quiesce or enable raised within 22 cycles");
    check_aborted("abort in DRAIN");

    // abort in QUIESCE, with one acknowledge held back
    ack_hold = 1'b1;
    begin_run("abort in QUIESCE");
    waited = 0;
    while (!bist_quiesce) begin
      @(negedge clk);
      waited++;
      if (waited > ENTRY_LIMIT) fail_test("abort in QUIESCE: bist_quiesce not raised");
    end
    repeat (20) @(negedge clk);
    if (bist_en) fail_test("abort in QUIESCE: bist_en raised without every acknowledge");
    check_aborted("abort in QUIESCE");
    ack_hold = 1'b0;

    // abort in SETUP, the first cycle with bist_en
    begin_run("abort in SETUP");
    wait_enable("abort in SETUP");
    if (bist_wr || bist_rd) fail_test("abort in SETUP: access in the first cycle of bist_en");
    check_aborted("abort in SETUP");

    // a run after the aborts
    full_run("run after the aborts");

    if (stray_accesses != 0) fail_test($sformatf("%0d accesses with bist_en low", stray_accesses));
    if (early_enables != 0) fail_test($sformatf("bist_en raised %0d times before every acknowledge", early_enables));
    $display("BISTCTRL PASS: full runs of %0d and %0d cycles, 5 aborts each %0d to %0d cycles to idle, %0d cycles",
             run_cycles[0], run_cycles[1], exit_cycles.min()[0], exit_cycles.max()[0], cycle);
    $finish;
  end

endmodule
