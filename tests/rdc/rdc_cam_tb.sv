// Reset-domain crossing tests of ovf_cam under a camera reset alone: the banks'
// port A near a write (+case=ingest) and the row decision (+case=window)
`timescale 1ns/1ps

module rdc_cam_tb;

  localparam realtime CORE_PERIOD = 8.68;
  localparam realtime CAM_PERIOD = 10.0;
  localparam int LINK_LIMIT = 400;
  localparam int READY_LIMIT = 4000;

  // ingest case: phases across the camera period
  localparam realtime INGEST_PHASE_FIRST = 0.05;
  localparam realtime INGEST_PHASE_STEP = 0.1;
  localparam int INGEST_PHASES = 100;
  localparam int INGEST_BEATS = 48;

  // window case: phases across the core period, reset in row 1 at x = 100
  localparam realtime WINDOW_PHASE_FIRST = 0.1;
  localparam realtime WINDOW_PHASE_STEP = 0.2;
  localparam int WINDOW_PHASES = 43;
  localparam int RESET_X = 100;
  localparam int FEED_AFTER_RESET = 24;

  // setup and hold of the bank's port A at the slow corner
  localparam realtime MEN_SETUP = 0.32;
  localparam realtime MEN_HOLD = 0.38;
  localparam realtime ADDR_HOLD = 0.85;
  localparam realtime DIN_HOLD = 1.03;

  logic core_clk = 1'b0;
  logic cam_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(CAM_PERIOD / 2) cam_clk = ~cam_clk;
  end

  // design under test
  logic         cam_rst_n = 1'b0;
  logic         cam_valid = 1'b0;
  logic         cam_ready;
  logic [63:0]  cam_data = '0;
  logic         cam_first = 1'b0;
  logic [1:0]   cam_strip = '0;
  logic         core_rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic [7:0]   pix_x = '0;
  logic [11:0]  pix_y = '0;
  logic [15:0]  pix_height = '0;
  logic         pix_first = 1'b0;
  logic         pix_last = 1'b0;
  logic         pix_pend = 1'b0;
  logic [1:0]   pix_strip = '0;
  logic         win_ready;
  logic         win_ahead;
  logic         win_sync;
  logic         win_lost;
  logic         smp_valid;
  logic [15:0]  smp_value;
  logic         smp_ok;
  logic         cfg_enable = 1'b1;
  logic         cfg_write = 1'b0;
  logic         cfg_read = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic         cfg_commit = 1'b0;
  logic         cfg_pending;
  logic         bist_en = 1'b0;
  logic         bist_quiesce = 1'b0;
  logic         bist_quiesce_ack;
  logic         bist_wr = 1'b0;
  logic         bist_rd = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic         bist_bg = 1'b0;
  logic         bist_val = 1'b0;
  logic         bist_clear = 1'b0;
  logic [3:0]   bist_fail;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  ovf_cam dut (.*);

  string   name;
  realtime phase;
  realtime reset_time;
  int      bad_phases = 0;
  string   first_bad = "";

  task automatic fail(input string reason);
    $display("RDC FAIL: %s: %s", name, reason);
    $fatal(1);
  endtask

  // camera link: a beat is taken at an edge where cam_ready was high
  int step;
  int beats;

  function automatic logic [63:0] beat_data(input int beat);
    logic [15:0] base;
    base = 16'(step * 256 + beat * 4 + 1);
    return {base + 16'd3, base + 16'd2, base + 16'd1, base};
  endfunction

  always @(posedge cam_clk) begin
    if (cam_valid && cam_ready) begin
      beats++;
      cam_first <= 1'b0;
      cam_data <= beat_data(beats);
    end
  end

  task automatic start_stream();
    @(posedge cam_clk);
    beats = 0;
    cam_valid <= 1'b1;
    cam_first <= 1'b1;
    cam_strip <= '0;
    cam_data <= beat_data(0);
  endtask

  // both resets, then a new strip from the camera
  task automatic restart();
    cam_valid = 1'b0;
    pix_valid = 1'b0;
    pix_pend = 1'b0;
    core_rst_n = 1'b0;
    cam_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    cam_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    start_stream();
  endtask

  // ==========================================================================
  // Port A of the banks
  // ==========================================================================

  // A change at a camera edge comes from the edge's own update, which timing
  // closure keeps behind the hold time. Any other change is asynchronous and
  // is recorded with its time.
  localparam int GROUPS = 6;
  localparam string GROUP_NAME [GROUPS] = '{"A_ADDR of banks e0 and e1", "A_ADDR of banks o0 and o1",
                                            "A_DIN of bank e0", "A_DIN of bank e1",
                                            "A_DIN of bank o0", "A_DIN of bank o1"};
  localparam logic [3:0] GROUP_BANKS [GROUPS] = '{4'b0011, 4'b1100, 4'b0001, 4'b0010, 4'b0100, 4'b1000};
  localparam realtime GROUP_HOLD [GROUPS] = '{ADDR_HOLD, ADDR_HOLD, DIN_HOLD, DIN_HOLD, DIN_HOLD, DIN_HOLD};

  bit         recording = 1'b0;
  realtime    last_edge = -1.0;
  realtime    edge_at [$];
  logic [3:0] edge_men [$];
  realtime    men_change_at [$];
  logic [3:0] men_change_bits [$];
  realtime    pin_change_at [$];
  int         pin_change_group [$];
  logic [3:0] men_now = '0;

  always @(posedge cam_clk) begin
    last_edge = $realtime;
    if (recording) begin
      edge_at.push_back($realtime);
      edge_men.push_back(dut.u_ingest.bank_men);
    end
  end

  always @(dut.u_ingest.bank_men) begin
    if (recording && $realtime != last_edge) begin
      men_change_at.push_back($realtime);
      men_change_bits.push_back(men_now | dut.u_ingest.bank_men);
    end
    men_now = dut.u_ingest.bank_men;
  end

  task automatic pin_changed(input int group);
    if (recording && $realtime != last_edge) begin
      pin_change_at.push_back($realtime);
      pin_change_group.push_back(group);
    end
  endtask

  always @(dut.u_ingest.bank_addr_e) pin_changed(0);
  always @(dut.u_ingest.bank_addr_o) pin_changed(1);
  always @(dut.u_ingest.bank_din_e0) pin_changed(2);
  always @(dut.u_ingest.bank_din_e1) pin_changed(3);
  always @(dut.u_ingest.bank_din_o0) pin_changed(4);
  always @(dut.u_ingest.bank_din_o1) pin_changed(5);

  // A_MEN of each bank at an edge: 1 before the edge, or 1 on either side of
  // an asynchronous change inside its setup and hold window
  function automatic logic [3:0] men_may_be_1(input int e);
    logic [3:0] may;
    may = edge_men[e];
    foreach (men_change_at[c]) begin
      if (men_change_at[c] >= edge_at[e] - MEN_SETUP && men_change_at[c] <= edge_at[e] + MEN_HOLD) begin
        may |= men_change_bits[c];
      end
    end
    return may;
  endfunction

  // An asynchronous change of address or data is taken by the first edge whose
  // hold time it does not precede: inside the window it breaks the hold, and
  // before it the bank takes the new value. Either is a wrong write if A_MEN
  // is or may be 1 at that edge.
  function automatic string port_a_problem();
    foreach (pin_change_at[c]) begin
      int group;
      group = pin_change_group[c];
      foreach (edge_at[e]) begin
        if (edge_at[e] >= pin_change_at[c] - GROUP_HOLD[group]) begin
          logic [3:0] may;
          logic [3:0] was;
          may = men_may_be_1(e) & GROUP_BANKS[group];
          was = edge_men[e] & GROUP_BANKS[group];
          if (may != '0) begin
            realtime offset;
            offset = pin_change_at[c] - edge_at[e];
            return $sformatf("%s changed at %0.3f ns, %0.3f ns %s the camera edge at %0.3f ns where A_MEN %s",
                             GROUP_NAME[group], pin_change_at[c], offset < 0 ? -offset : offset,
                             offset < 0 ? "before" : "after", edge_at[e], was != '0 ? "was 1" : "may be 1");
          end
          break;
        end
      end
    end
    return "";
  endfunction

  task automatic ingest_case();
    string problem;
    int    writes;
    int    cycles;

    for (int k = 0; k < INGEST_PHASES; k++) begin
      phase = INGEST_PHASE_FIRST + k * INGEST_PHASE_STEP;
      step = k;
      restart();
      edge_at.delete();
      edge_men.delete();
      men_change_at.delete();
      men_change_bits.delete();
      pin_change_at.delete();
      pin_change_group.delete();
      recording = 1'b1;
      cycles = 0;
      while (beats < INGEST_BEATS && cycles < LINK_LIMIT) begin
        @(posedge cam_clk);
        cycles++;
      end
      if (beats < INGEST_BEATS) fail($sformatf("the link took %0d beats in %0d cycles before phase %0.2f ns", beats, LINK_LIMIT, phase));

      // camera reset at the phase after a camera edge, beats still offered
      @(posedge cam_clk);
      #(phase);
      cam_rst_n = 1'b0;
      reset_time = $realtime;
      repeat (4) @(posedge cam_clk);
      recording = 1'b0;

      writes = 0;
      foreach (edge_men[e]) if (edge_men[e] != '0) writes++;
      if (writes < INGEST_BEATS - 8) begin
        fail($sformatf("only %0d edges wrote a beat before the reset of phase %0.2f ns", writes, phase));
      end
      problem = port_a_problem();
      if (problem != "") begin
        bad_phases++;
        $display("phase %5.2f ns: %s", phase, problem);
        if (first_bad == "") begin
          $sformat(first_bad, "at phase %0.2f ns (cam_rst_n fell at %0.3f ns): %s", phase, reset_time, problem);
        end
      end
    end

    if (bad_phases != 0) begin
      fail($sformatf("%0d of %0d phases moved port A near a write, first %s", bad_phases, INGEST_PHASES, first_bad));
    end
    $display("RDC PASS: cam ingest: port A held around every write in %0d phases %0.2f to %0.2f ns after a camera edge, %0d beats each",
             INGEST_PHASES, INGEST_PHASE_FIRST, INGEST_PHASE_FIRST + (INGEST_PHASES - 1) * INGEST_PHASE_STEP, INGEST_BEATS);
  endtask

  // ==========================================================================
  // Row decision of window control
  // ==========================================================================

  // The strip starts at the camera's row count 0, so the head of height row r
  // is r. The model follows the input register and the row decision.
  logic [11:0] model_p0_row;
  logic [11:0] model_p1_row;
  bit          checking = 1'b0;
  bit          step_bad;
  bit          cam_reset_seen;
  int          tracked_row_1;

  always @(posedge core_clk) begin
    model_p0_row <= pix_y;
    model_p1_row <= model_p0_row;
  end

  always @(posedge core_clk) begin
    if (checking && dut.u_window.row_ok) begin
      if (!cam_reset_seen && model_p1_row == 12'd1 && dut.u_window.row_head == 5'd1) tracked_row_1++;
      if (dut.u_window.row_head != model_p1_row[4:0] && !step_bad) begin
        step_bad = 1'b1;
        bad_phases++;
        $display("phase %5.2f ns: row_ok 1 with row_head %0d for row %0d at %0.3f ns",
                 phase, dut.u_window.row_head, model_p1_row, $realtime);
        if (first_bad == "") begin
          $sformat(first_bad, "at phase %0.2f ns row_ok 1 with row_head %0d for a pixel of row %0d, seen at the core edge %0.3f ns, %0.3f ns after cam_rst_n fell",
                   phase, dut.u_window.row_head, model_p1_row, $realtime, $realtime - reset_time);
        end
      end
    end
  end

  task automatic feed(input int row, input int x);
    pix_valid <= 1'b1;
    pix_x <= 8'(x);
    pix_y <= 12'(row);
    pix_height <= 16'(row * 256 + x);
    pix_first <= (row == 0) && (x == 0);
    pix_last <= 1'b0;
    pix_pend <= 1'b0;
    pix_strip <= '0;
  endtask

  task automatic window_case();
    int cycles;

    for (int k = 0; k < WINDOW_PHASES; k++) begin
      phase = WINDOW_PHASE_FIRST + k * WINDOW_PHASE_STEP;
      step = k;
      restart();

      // strip pending until the window holds its rows
      @(posedge core_clk);
      pix_pend <= 1'b1;
      pix_strip <= '0;
      cycles = 0;
      do begin
        @(posedge core_clk);
        cycles++;
      end while (!win_ready && cycles < READY_LIMIT);
      if (!win_ready) fail($sformatf("the window was not ready within %0d cycles before phase %0.2f ns", READY_LIMIT, phase));

      // rows 0 and 1 on consecutive cycles, camera reset in row 1
      step_bad = 1'b0;
      cam_reset_seen = 1'b0;
      tracked_row_1 = 0;
      checking = 1'b1;
      for (int row = 0; row < 2; row++) begin
        for (int x = 0; x < 256; x++) begin
          feed(row, x);
          if (row == 1 && x == RESET_X) begin
            fork
              begin
                #(phase);
                cam_rst_n = 1'b0;
                reset_time = $realtime;
                cam_reset_seen = 1'b1;
              end
            join_none
          end
          @(posedge core_clk);
          if (row == 1 && x == RESET_X + FEED_AFTER_RESET) break;
        end
      end
      pix_valid <= 1'b0;
      repeat (4) @(posedge core_clk);
      checking = 1'b0;
      if (tracked_row_1 < RESET_X / 2) begin
        fail($sformatf("row 1 was in sync for only %0d pixels before the reset of phase %0.2f ns", tracked_row_1, phase));
      end
    end

    if (bad_phases != 0) begin
      fail($sformatf("%0d of %0d phases gave a valid pixel another row's head, first %s", bad_phases, WINDOW_PHASES, first_bad));
    end
    $display("RDC PASS: cam window: every valid pixel on its own rows in %0d phases %0.2f to %0.2f ns after a core edge, reset at pixel (%0d, 1)",
             WINDOW_PHASES, WINDOW_PHASE_FIRST, WINDOW_PHASE_FIRST + (WINDOW_PHASES - 1) * WINDOW_PHASE_STEP, RESET_X);
  endtask

  initial begin
    string which;

    if (!$value$plusargs("case=%s", which) || (which != "ingest" && which != "window")) begin
      $display("RDC FAIL: camera: +case=ingest or +case=window is needed");
      $fatal(1);
    end
    name = {"cam ", which};
    if (which == "ingest") ingest_case();
    else window_case();
    $finish;
  end

endmodule
