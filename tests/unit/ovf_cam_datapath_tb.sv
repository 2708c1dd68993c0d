// Unit testbench of ovf_cam_datapath, driven as ovf_cam drives it and checked against the model
`timescale 1ns/1ps

module ovf_cam_datapath_tb #(
  parameter int COEF_SETS = 3
);

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_PIXELS = 16384;
  localparam int MAX_REPORTS = 4;
  localparam int P13 = 13;
  localparam int P14 = 14;
  localparam int P15 = 15;
  localparam int SAMPLE_STAGE = 23;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.34 clk = ~clk;

  // case files
  logic [127:0] stim [MAX_CYCLES];
  logic [95:0]  expect_word [MAX_PIXELS];
  logic [31:0]  meta [4];
  logic [31:0]  bank_e0 [512];
  logic [31:0]  bank_e1 [512];
  logic [31:0]  bank_o0 [512];
  logic [31:0]  bank_o1 [512];
  string        folder;
  int           cycles;
  int           pixels;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("DATAPATH FAIL: no +cases=FOLDER");
      $fatal(1);
    end
    meta[0] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expect_word);
    $readmemh({folder, "/bank_e0.hex"}, bank_e0);
    $readmemh({folder, "/bank_e1.hex"}, bank_e1);
    $readmemh({folder, "/bank_o0.hex"}, bank_o0);
    $readmemh({folder, "/bank_o1.hex"}, bank_o1);
    cycles = int'(meta[0]);
    pixels = int'(meta[1]);
    if (cycles == 0 || cycles >= MAX_CYCLES || pixels == 0 || pixels > MAX_PIXELS) begin
      $display("DATAPATH FAIL: case files in %s give %0d cycles and %0d pixels", folder, cycles, pixels);
      $fatal(1);
    end
    if (int'(meta[2]) != COEF_SETS) begin
      $display("DATAPATH FAIL: cases for COEF_SETS = %0d, testbench built for %0d", meta[2], COEF_SETS);
      $fatal(1);
    end
  end

  // design under test
  logic        p0_valid;
  logic [7:0]  p0_x;
  logic [11:0] p0_y;
  logic [15:0] p0_height;
  logic        p0_first;
  logic        p0_last;
  logic        p0_pend;
  logic        commit_idle;
  logic        cfg_write;
  logic        cfg_read;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_commit;
  logic        cfg_pending;
  logic [3:0]  rd_men;
  logic [8:0]  rd_addr_e0;
  logic [8:0]  rd_addr_e1;
  logic [8:0]  rd_addr_o0;
  logic [8:0]  rd_addr_o1;
  logic [31:0] rd_data_e0;
  logic [31:0] rd_data_e1;
  logic [31:0] rd_data_o0;
  logic [31:0] rd_data_o1;
  logic        rd_valid;
  logic        rd_row_end;
  logic        rd_strip_end;
  logic        rd_sync;
  logic        pipe_sync_busy;
  logic        pipe_busy;
  logic        smp_valid;
  logic [15:0] smp_value;
  logic        smp_ok;
  logic [4:0]  head;

  ovf_cam_datapath #(
    .COEF_SETS (COEF_SETS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .p0_valid       (p0_valid),
    .p0_x           (p0_x),
    .p0_y           (p0_y),
    .p0_height      (p0_height),
    .p0_first       (p0_first),
    .p0_last        (p0_last),
    .win_row_ok     (1'b1),
    .win_head       (head),
    .commit_idle    (commit_idle),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_commit     (cfg_commit),
    .cfg_pending    (cfg_pending),
    .rd_men         (rd_men),
    .rd_addr_e0     (rd_addr_e0),
    .rd_addr_e1     (rd_addr_e1),
    .rd_addr_o0     (rd_addr_o0),
    .rd_addr_o1     (rd_addr_o1),
    .rd_data_e0     (rd_data_e0),
    .rd_data_e1     (rd_data_e1),
    .rd_data_o0     (rd_data_o0),
    .rd_data_o1     (rd_data_o1),
    .rd_valid       (rd_valid),
    .rd_row_end     (rd_row_end),
    .rd_strip_end   (rd_strip_end),
    .rd_sync        (rd_sync),
    .pipe_sync_busy (pipe_sync_busy),
    .pipe_busy      (pipe_busy),
    .smp_valid      (smp_valid),
    .smp_value      (smp_value),
    .smp_ok         (smp_ok)
  );

  // banks, port B
  // A read without B_MEN leaves a marker on the output, so that a sample built from
  // data nobody read shows up as a wrong value.
  localparam logic [31:0] UNREAD = 32'hdead_beef;

  always_ff @(posedge clk) begin
    rd_data_e0 <= rd_men[0] ? bank_e0[rd_addr_e0] : UNREAD;
    rd_data_e1 <= rd_men[1] ? bank_e1[rd_addr_e1] : UNREAD;
    rd_data_o0 <= rd_men[2] ? bank_o0[rd_addr_o0] : UNREAD;
    rd_data_o1 <= rd_men[3] ? bank_o1[rd_addr_o1] : UNREAD;
  end

  // commit_idle as window control forms it
  logic active;
  logic active_next;

  always_comb begin
    active_next = active;
    if (p0_valid && p0_first) begin
      active_next = 1'b1;
    end else if ((p0_valid && p0_last) || (p0_pend && !p0_valid)) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      commit_idle <= 1'b0;
    end else begin
      active <= active_next;
      commit_idle <= !active_next && !p0_valid && !pipe_busy;
    end
  end

  // stimulus fields
  typedef struct packed {
    logic [6:0]  spare;
    logic        pending;
    logic [31:0] rdata;
    logic [5:0]  sequence_id;
    logic        pending_check;
    logic        commit;
    logic [31:0] wdata;
    logic [5:0]  addr;
    logic        read;
    logic        write;
    logic [15:0] height;
    logic [11:0] y;
    logic [7:0]  x;
    logic        pend;
    logic        last;
    logic        first;
    logic        valid;
  } stim_t;

  typedef struct packed {
    logic [13:0] spare;
    logic        last;
    logic [5:0]  sequence_id;
    logic [11:0] y;
    logic [7:0]  x;
    logic        span_ok;
    logic [1:0]  coef_set;
    logic [16:0] v6;
    logic [16:0] u6;
    logic        proj_ok;
    logic [15:0] value;
    logic        ok;
  } expect_t;

  // one cycle of the case drives the inputs, as the input registers of ovf_cam would
  task automatic drive(input int index);
    stim_t s;
    s = (index < cycles) ? stim_t'(stim[index]) : stim_t'('0);
    p0_valid <= s.valid;
    p0_x <= s.x;
    p0_y <= s.y;
    p0_height <= s.height;
    p0_first <= s.first;
    p0_last <= s.last;
    p0_pend <= s.pend;
    cfg_write <= s.write;
    cfg_read <= s.read;
    cfg_addr <= s.addr;
    cfg_wdata <= s.wdata;
    cfg_commit <= s.commit;
  endtask

  // checks
  int cycle;
  int fed;
  int sampled;
  int projected;
  int valid_samples;
  int errors;
  int fed_cycle [MAX_PIXELS];
  int p13_next;
  int p14_next;
  int p15_next;
  int sample_next;
  logic        read_due;
  logic [31:0] read_expect;
  logic [5:0]  read_addr;
  logic        commit_previous;
  int          copy_first_busy;
  int          copy_first_next;
  int          copy_idle;
  int          commit_with_first;
  int          commit_with_copy;

  function automatic string where(input int index);
    expect_t e;
    e = expect_t'(expect_word[index]);
    return $sformatf("sequence %0d pixel %0d (%0d, %0d) set %0d", e.sequence_id, index, e.x, e.y, e.coef_set);
  endfunction

  // the first few of each kind are printed, so a fault shows where it enters
  typedef enum int {
    CONFIG,
    PROJECTION,
    BANK_READ,
    MARKERS,
    SAMPLE
  } check_t;

  int kind_errors [5];

  task automatic mismatch(input check_t kind, input string text);
    if (kind_errors[kind] < MAX_REPORTS) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
    kind_errors[kind]++;
    errors++;
  endtask

  // pixel next, the oldest one not yet checked at a stage, was fed stage cycles ago
  function automatic logic due(input int next, input int stage);
    return next < fed && fed_cycle[next] + stage == cycle;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      drive(0);
    end else begin
      stim_t   s;
      expect_t e;
      s = (cycle < cycles) ? stim_t'(stim[cycle]) : stim_t'('0);

      // The cases never write while a commit is pending, as the register block holds such a
      // write back, so a write here means that the pending flag went wrong.
      if (s.write && cfg_pending) begin
        mismatch(CONFIG, $sformatf("sequence %0d: coefficient write while cfg_pending is high", s.sequence_id));
      end
      if (s.pending_check && cfg_pending !== s.pending) begin
        mismatch(CONFIG, $sformatf("sequence %0d: cfg_pending %b, expected %b", s.sequence_id, cfg_pending, s.pending));
      end

      // read back, one cycle after the read
      if (read_due && cfg_rdata !== read_expect) begin
        mismatch(CONFIG, $sformatf("read of set %0d register %0d gives 0x%08h, expected 0x%08h",
                           read_addr[5:4], read_addr[3:0], cfg_rdata, read_expect));
      end
      if (!read_due && cfg_rdata !== '0) begin
        mismatch(CONFIG, $sformatf("cfg_rdata 0x%08h without a read", cfg_rdata));
      end
      read_due <= s.read;
      read_expect <= s.rdata;
      read_addr <= s.addr;

      // commit cases that the sequences are built for
      if (cfg_pending && p0_valid && p0_first && !commit_idle) begin
        copy_first_busy++;
      end
      if (cfg_pending && p0_valid && p0_first && commit_previous) begin
        copy_first_next++;
      end
      if (cfg_pending && !p0_valid && commit_idle) begin
        copy_idle++;
      end
      if (!cfg_pending && cfg_commit && p0_valid && p0_first) begin
        commit_with_first++;
      end
      if (cfg_pending && cfg_commit && p0_valid && p0_first) begin
        commit_with_copy++;
      end
      commit_previous <= cfg_commit;

      if (s.valid) begin
        if (fed >= pixels) begin
          mismatch(SAMPLE, "more pixels fed than the case expects");
        end else begin
          fed_cycle[fed] = cycle;
        end
        fed++;
      end

      // projection at p13
      if (due(p13_next, P13)) begin
        e = expect_t'(expect_word[p13_next]);
        if (dut.proj_ok_p13 !== e.proj_ok) begin
          mismatch(PROJECTION, $sformatf("%s: projection ok %b, expected %b", where(p13_next), dut.proj_ok_p13, e.proj_ok));
        end else if (e.proj_ok && (dut.u6_p13 !== e.u6 || dut.v6_p13 !== e.v6)) begin
          mismatch(PROJECTION, $sformatf("%s: u6 0x%05h v6 0x%05h, expected 0x%05h 0x%05h", where(p13_next),
                             dut.u6_p13, dut.v6_p13, e.u6, e.v6));
        end
        projected++;
        p13_next++;
      end else if (dut.proj_ok_p13 !== 1'b0) begin
        mismatch(PROJECTION, "projection ok without a pixel");
      end

      // bank read at p14
      if (due(p14_next, P14)) begin
        e = expect_t'(expect_word[p14_next]);
        if (rd_men !== {4{e.ok}}) begin
          mismatch(BANK_READ, $sformatf("%s: rd_men %b, expected %b", where(p14_next), rd_men, {4{e.ok}}));
        end
        p14_next++;
      end else if (rd_men !== 4'b0) begin
        mismatch(BANK_READ, $sformatf("rd_men %b without a pixel", rd_men));
      end

      // read markers at p15
      if (due(p15_next, P15)) begin
        e = expect_t'(expect_word[p15_next]);
        if ({rd_valid, rd_sync, rd_row_end, rd_strip_end} !== {2'b11, e.x == 8'd255, e.last}) begin
          mismatch(MARKERS, $sformatf("%s: read markers valid %b sync %b row end %b strip end %b", where(p15_next),
                             rd_valid, rd_sync, rd_row_end, rd_strip_end));
        end
        p15_next++;
      end else if ({rd_valid, rd_sync, rd_row_end, rd_strip_end} !== 4'b0) begin
        mismatch(MARKERS, "read markers without a pixel");
      end

      // samples at p23
      if (due(sample_next, SAMPLE_STAGE)) begin
        e = expect_t'(expect_word[sample_next]);
        if (smp_valid !== 1'b1 || smp_ok !== e.ok || smp_value !== e.value) begin
          mismatch(SAMPLE, $sformatf("%s: sample valid %b ok %b value 0x%04h, expected ok %b value 0x%04h",
                             where(sample_next), smp_valid, smp_ok, smp_value, e.ok, e.value));
        end
        valid_samples += int'(e.ok);
        sampled++;
        sample_next++;
      end else if ({smp_valid, smp_ok, smp_value} !== '0) begin
        mismatch(SAMPLE, $sformatf("sample valid %b ok %b value 0x%04h without a pixel", smp_valid, smp_ok, smp_value));
      end

      if (cycle + 1 >= cycles + SAMPLE_STAGE + 2) begin
        finish();
      end
      cycle <= cycle + 1;
      drive(cycle + 1);
    end
  end

  function automatic string commit_cases();
    return $sformatf({"copy at a first pixel with the pipeline busy %0d, one cycle after the commit %0d, ",
                      "while idle %0d, commit with a first pixel %0d, commit with a copy %0d"},
                     copy_first_busy, copy_first_next, copy_idle, commit_with_first, commit_with_copy);
  endfunction

  task automatic finish();
    if (fed != pixels || sampled != pixels || projected != pixels) begin
      $display("DATAPATH FAIL: %0d pixels expected, %0d fed, %0d projected, %0d sampled",
               pixels, fed, projected, sampled);
      $fatal(1);
    end
    if (copy_first_busy == 0 || copy_first_next == 0 || copy_idle == 0 || commit_with_first == 0
        || commit_with_copy == 0) begin
      $display("DATAPATH FAIL: commit cases missed, %s", commit_cases());
      $fatal(1);
    end
    if (errors != 0) begin
      $display("DATAPATH FAIL: %0d mismatches in %0d pixels, COEF_SETS = %0d", errors, pixels, COEF_SETS);
      $fatal(1);
    end
    $display("DATAPATH PASS: %0d pixels checked, %0d valid samples, %0d cycles, COEF_SETS = %0d",
             sampled, valid_samples, cycles, COEF_SETS);
    $display("commit cases: %s", commit_cases());
    $finish;
  endtask

  // reset, then the case from its first cycle
  initial begin
    head = 5'd0;
    cycle = 0;
    fed = 0;
    sampled = 0;
    projected = 0;
    valid_samples = 0;
    errors = 0;
    p13_next = 0;
    p14_next = 0;
    p15_next = 0;
    sample_next = 0;
    read_due = 1'b0;
    read_expect = '0;
    read_addr = '0;
    commit_previous = 1'b0;
    copy_first_busy = 0;
    copy_first_next = 0;
    copy_idle = 0;
    commit_with_first = 0;
    commit_with_copy = 0;
    for (int k = 0; k < 5; k++) begin
      kind_errors[k] = 0;
    end
    p0_valid = 1'b0;
    p0_x = '0;
    p0_y = '0;
    p0_height = '0;
    p0_first = 1'b0;
    p0_last = 1'b0;
    p0_pend = 1'b0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_commit = 1'b0;
    // A falling edge of the reset, since the registers behind clock gates get no clock edge
    // while it is low and would otherwise stay unknown.
    #1;
    rst_n = 1'b0;
    head = meta[3][4:0];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

endmodule
