// Reset-domain crossing tests of ovf_top_regs: an APB reset alone (+reset=apb)
// and a core reset during an access (+reset=core)
`timescale 1ns/1ps

module rdc_regs_tb;

  localparam realtime CORE_PERIOD = 8.68;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime PHASE_FIRST = 0.1;
  localparam realtime PHASE_STEP = 0.2;
  localparam int ACCESS_LIMIT = 40;
  localparam int CORE_RESET_SPAN = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_NORM = 12'h010;
  localparam logic [11:0] ADDR_COMMIT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4F56_4631;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // design under test
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [3:0]   cam_en;
  logic [15:0]  prime_limit;
  logic [15:0]  norm_s;
  logic [9:0]   w_floor;
  logic [63:0]  view_x;
  logic [63:0]  view_y;
  logic [63:0]  view_z;
  logic [3:0]   sync = '0;
  logic [3:0]   lost = '0;
  logic         active = 1'b0;
  logic         bist_active = 1'b0;
  logic [3:0]   cfg_write;
  logic [3:0]   cfg_read;
  logic [3:0]   cfg_commit;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [127:0] cfg_rdata = '0;
  logic [3:0]   cfg_pending = '0;

  ovf_top_regs dut (.*);

  string name;

  task automatic fail(input string reason);
    $display("RDC FAIL: %s: %s", name, reason);
    $fatal(1);
  endtask

  // APB master, called just after a rising edge of apb_pclk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles;

    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_pclk);
      cycles++;
    end while (!apb_pready && cycles < ACCESS_LIMIT);
    if (!apb_pready) fail($sformatf("no PREADY within %0d cycles of an access to 0x%03h", ACCESS_LIMIT, address));
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // configuration bus and register monitor
  // While watching, nothing that the core side drives may move: a repeated
  // access shows as a strobe, a register write or a new held request, which
  // cfg_addr and cfg_wdata carry even for a read.
  int          commits = 0;
  bit          watching = 1'b0;
  bit          step_bad;
  realtime     reset_time;
  realtime     phase;
  int          bad_phases = 0;
  string       first_bad = "";
  logic [5:0]  held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_cam_en;
  logic [15:0] held_prime;
  logic [15:0] held_norm;
  logic [9:0]  held_floor;
  logic [191:0] held_view;

  always @(posedge core_clk) begin
    if (cfg_commit != '0) commits++;
  end

  function automatic string core_side_moved();
    if (cfg_write != '0 || cfg_read != '0 || cfg_commit != '0) begin
      return $sformatf("strobes write %b read %b commit %b", cfg_write, cfg_read, cfg_commit);
    end
    if (cfg_addr != held_addr || cfg_wdata != held_wdata) begin
      return $sformatf("held request moved, cfg_addr 0x%02h to 0x%02h, cfg_wdata 0x%08h to 0x%08h",
                       held_addr, cfg_addr, held_wdata, cfg_wdata);
    end
    if (cam_en != held_cam_en || prime_limit != held_prime || norm_s != held_norm
        || w_floor != held_floor || {view_x, view_y, view_z} != held_view) begin
      return "a register changed";
    end
    return "";
  endfunction

  always @(posedge core_clk) begin
    string moved;
    if (watching && !step_bad) begin
      moved = core_side_moved();
      if (moved != "") begin
        step_bad = 1'b1;
        bad_phases++;
        if (first_bad == "") begin
          $sformat(first_bad, "at phase %0.2f ns: %s, seen at the core edge %0.3f ns, %0.3f ns after apb_presetn fell",
                   phase, moved, $realtime, $realtime - reset_time);
        end
        $display("phase %5.2f ns: %s at %0.3f ns", phase, moved, $realtime);
      end
    end
  end

  // one write of COMMIT = 1 leaves both request toggles at 1, and the core
  // side must carry it out once
  task automatic commit_once();
    logic [31:0] rdata;
    logic        error;
    int          commits_before;

    commits_before = commits;
    apb_access(1'b1, ADDR_COMMIT, 32'h1, rdata, error);
    if (error) fail($sformatf("the COMMIT write before phase %0.2f ns ended with PSLVERR", phase));
    repeat (12) @(posedge core_clk);
    if (commits - commits_before != 1) begin
      fail($sformatf("the COMMIT write before phase %0.2f ns gave %0d commit pulses", phase, commits - commits_before));
    end
    @(posedge apb_pclk);
  endtask

  // APB reset alone, swept across the core period
  task automatic apb_reset_case();
    int phases;

    phases = $rtoi((CORE_PERIOD - PHASE_FIRST) / PHASE_STEP) + 1;
    for (int k = 0; k < phases; k++) begin
      phase = PHASE_FIRST + k * PHASE_STEP;
      commit_once();
      held_addr = cfg_addr;
      held_wdata = cfg_wdata;
      held_cam_en = cam_en;
      held_prime = prime_limit;
      held_norm = norm_s;
      held_floor = w_floor;
      held_view = {view_x, view_y, view_z};
      step_bad = 1'b0;
      watching = 1'b1;
      @(posedge core_clk);
      #(phase);
      apb_presetn = 1'b0;
      reset_time = $realtime;
      repeat (5) @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_presetn = 1'b1;
      repeat (10) @(posedge apb_pclk);
      watching = 1'b0;
    end

    // the crossing still works
    commit_once();
    if (bad_phases != 0) begin
      fail($sformatf("%0d of %0d phases repeated an access, first %s", bad_phases, phases, first_bad));
    end
    $display("RDC PASS: apb reset: no access repeated in %0d phases %0.2f to %0.2f ns after a core edge, each after a COMMIT write",
             phases, PHASE_FIRST, PHASE_FIRST + (phases - 1) * PHASE_STEP);
  endtask

  // core reset during a read, swept across eight APB periods
  task automatic core_reset_case();
    int          phases;
    int          answered;
    int          refused;
    logic [31:0] rdata;
    logic        error;

    phases = $rtoi((CORE_RESET_SPAN * APB_PERIOD - PHASE_FIRST) / PHASE_STEP) + 1;
    answered = 0;
    refused = 0;
    for (int k = 0; k < phases; k++) begin
      phase = PHASE_FIRST + k * PHASE_STEP;

      // One answer since the last core reset leaves both acknowledge toggles
      // at 1. The write also shows that the crossing works again.
      apb_access(1'b1, ADDR_NORM, 32'(k + 1), rdata, error);
      if (error) fail($sformatf("the NORM_S write before phase %0.2f ns ended with PSLVERR", phase));
      repeat (2) @(posedge apb_pclk);

      // The access waits from its second edge. Eight APB periods put the
      // reset before the core's answer, between the answer and its arrival
      // at the APB side, and after the access has ended.
      fork
        apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
        begin
          repeat (2) @(posedge apb_pclk);
          #(phase);
          core_rst_n = 1'b0;
          reset_time = $realtime;
        end
      join
      if (!error && rdata == ID_VALUE) begin
        answered++;
      end else if (error && rdata == '0) begin
        refused++;
      end else begin
        bad_phases++;
        $display("phase %5.2f ns: ID read ended at %0.3f ns with PSLVERR %b and data 0x%08h",
                 phase, $realtime, error, rdata);
        if (first_bad == "") begin
          $sformat(first_bad, "at phase %0.2f ns the ID read ended at %0.3f ns, %0.3f ns after core_rst_n fell, with PSLVERR %b and data 0x%08h",
                   phase, $realtime, $realtime - reset_time, error, rdata);
        end
      end

      repeat (4) @(posedge apb_pclk);
      @(negedge apb_pclk);
      core_rst_n = 1'b1;
      repeat (20) @(posedge apb_pclk);
    end

    // the crossing works again after the release
    apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
    if (error || rdata != ID_VALUE) begin
      fail($sformatf("after the last core reset the ID read gave PSLVERR %b and data 0x%08h", error, rdata));
    end

    if (bad_phases != 0) begin
      fail($sformatf("%0d of %0d phases ended the access without the core's answer or PSLVERR, first %s",
                     bad_phases, phases, first_bad));
    end
    $display("RDC PASS: core reset: every ID read right or refused in %0d phases %0.2f to %0.2f ns after the access's second APB edge (%0d answered, %0d with PSLVERR)",
             phases, PHASE_FIRST, PHASE_FIRST + (phases - 1) * PHASE_STEP, answered, refused);
  endtask

  initial begin
    string which;

    if (!$value$plusargs("reset=%s", which) || (which != "apb" && which != "core")) begin
      $display("RDC FAIL: registers: +reset=apb or +reset=core is needed");
      $fatal(1);
    end
    name = {which, " reset"};

    repeat (4) @(posedge apb_pclk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (20) @(posedge apb_pclk);

    if (which == "apb") apb_reset_case();
    else core_reset_case();
    $finish;
  end

endmodule
