// Reset-domain crossing test of ovf_test: a TAP reset alone must never start a BIST run
`timescale 1ns/1ps

module rdc_tap_tb;

  localparam realtime CORE_PERIOD = 8.68;
  localparam realtime TCK_PERIOD = 40.0;
  localparam realtime PHASE_FIRST = 0.1;
  localparam realtime PHASE_STEP = 0.2;
  localparam int PHASES = 43;
  localparam int RUN_LIMIT = 200;
  localparam int WATCH_CYCLES = 40;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [1:0] CTRL_START = 2'b01;
  localparam logic [1:0] CTRL_ABORT = 2'b10;

  logic core_clk = 1'b0;
  logic tap_tck = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

  // design under test
  logic        core_rst_n = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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
  logic        bist_active;

  ovf_test dut (.*);

  // cameras acknowledge the quiesce two edges later
  logic [1:0] ack_pipe = '0;

  always_ff @(posedge core_clk) ack_pipe <= {ack_pipe[0], bist_quiesce};

  assign bist_quiesce_ack = {4{ack_pipe[1]}};

  // TAP driver
  task automatic tck_cycle(input logic tms, input logic tdi);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
  endtask

  task automatic tap_to_idle();
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] value);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, value[i]);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic write_control(input logic [1:0] value);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 2; i++) tck_cycle(i == 1, value[i]);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic fail(input string reason);
    $display("RDC FAIL: tap reset: %s", reason);
    $fatal(1);
  endtask

  // run monitor
  // A run is allowed from the START's Update-DR until the aborted run has
  // ended. Anything else on the BIST bus comes from the TAP reset.
  logic    run_allowed = 1'b1;
  bit      watching = 1'b0;
  bit      step_bad;
  realtime reset_time;
  realtime phase;
  int      bad_phases = 0;
  string   first_bad = "";

  always @(posedge core_clk) begin
    if (watching && !run_allowed && (bist_hold || bist_en) && !step_bad) begin
      step_bad = 1'b1;
      bad_phases++;
      if (first_bad == "") begin
        $sformat(first_bad, "at phase %0.2f ns bist_hold %b bist_en %b seen at the core edge %0.3f ns, %0.3f ns after tap_trst_n fell",
                 phase, bist_hold, bist_en, $realtime, $realtime - reset_time);
      end
      $display("phase %5.2f ns: bist_hold %b bist_en %b at %0.3f ns", phase, bist_hold, bist_en, $realtime);
    end
  end

  // a START and an ABORT leave both request toggles at 1
  task automatic start_and_abort();
    int cycles;

    tap_to_idle();
    shift_ir(IR_BIST_CTRL);
    run_allowed = 1'b1;
    write_control(CTRL_START);
    cycles = 0;
    while (!bist_hold && cycles < RUN_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!bist_hold) fail($sformatf("START gave no run within %0d cycles before phase %0.2f ns", RUN_LIMIT, phase));
    write_control(CTRL_ABORT);
    cycles = 0;
    while (bist_hold && cycles < RUN_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (bist_hold) fail($sformatf("ABORT did not end the run within %0d cycles before phase %0.2f ns", RUN_LIMIT, phase));
    repeat (8) @(posedge core_clk);
    run_allowed = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge tap_tck);
    core_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (4) @(posedge tap_tck);

    for (int k = 0; k < PHASES; k++) begin
      phase = PHASE_FIRST + k * PHASE_STEP;
      start_and_abort();

      // TAP reset at the phase after a core edge
      step_bad = 1'b0;
      watching = 1'b1;
      @(posedge core_clk);
      #(phase);
      tap_trst_n = 1'b0;
      reset_time = $realtime;
      repeat (WATCH_CYCLES) @(posedge core_clk);
      @(negedge tap_tck);
      tap_trst_n = 1'b1;
      repeat (4) @(posedge tap_tck);
      repeat (WATCH_CYCLES) @(posedge core_clk);
      watching = 1'b0;
    end

    if (bad_phases != 0) begin
      fail($sformatf("%0d of %0d phases started a run, first %s", bad_phases, PHASES, first_bad));
    end
    $display("RDC PASS: tap reset: no run started in %0d phases %0.2f to %0.2f ns after a core edge, each after a START and an ABORT",
             PHASES, PHASE_FIRST, PHASE_FIRST + (PHASES - 1) * PHASE_STEP);
    $finish;
  end

endmodule
