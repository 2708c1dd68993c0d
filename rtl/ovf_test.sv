// Test logic of the top: the TAP on tap_tck, the memory BIST controller on the
// core clock and the crossing between them. START and ABORT cross as toggles and
// the status comes back through synchronizers. A TAP reset reaches the core
// clock as a level that aborts a run and clears its status.
module ovf_test (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        test_mode,
  input  logic        scan_en,

  // BIST bus
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_quiesce,
  output logic        bist_wr,
  output logic        bist_rd,
  output logic [8:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_val,
  output logic        bist_clear,
  input  logic [3:0]  bist_quiesce_ack,
  input  logic [15:0] bist_fail,
  input  logic [1:0]  lb_fail,
  output logic        bist_active
);

  // unused input
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // resets
  // The TAP's toggles are reset from both pins at once, because tap_tck is
  // often stopped. On the core side the TAP reset arrives in step with
  // core_clk, so the controller, which is not on it, never samples a
  // half-cleared request. The TAP side needs no such copy of the core reset,
  // since its toggles are read on tap_tck only by their own update.
  logic tap_reset_n;
  logic core_reset_n;
  logic tap_link_reset_n;
  // also read as a level by u_tap_live
  /* verilator lint_off SYNCASYNCNET */
  logic core_link_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic both_pins_n;

  assign both_pins_n = tap_trst_n & core_rst_n;

  ovf_rst_sync u_tap_reset (
    .clk       (tap_tck),
    .rst_in_n  (tap_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_reset_n)
  );

  ovf_rst_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  ovf_rst_sync u_tap_link_reset (
    .clk       (tap_tck),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (tap_link_reset_n)
  );

  ovf_rst_step u_core_link_reset (
    .clk           (core_clk),
    .own_rst_n     (core_rst_n),
    .partner_rst_n (tap_trst_n),
    .test_mode     (test_mode),
    .rst_out_n     (core_link_reset_n)
  );

  // TAP reset as a level on the core clock
  // The reset synchronizer output falls asynchronously, so it is synchronized
  // again before the controller uses it as data.
  logic tap_live;

  ovf_sync u_tap_live (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (core_link_reset_n),
    .q     (tap_live)
  );

  // requests to the core clock
  // A third stage lets the in-step reset land before a toggle that the TAP
  // reset cleared can reach the compare.
  logic start_toggle;
  logic abort_toggle;
  logic start_sync;
  logic abort_sync;
  logic start_late;
  logic abort_late;
  logic start_seen;
  logic abort_seen;
  logic start;
  logic abort;

  ovf_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     ({abort_toggle, start_toggle}),
    .q     ({abort_sync, start_sync})
  );

  always_ff @(posedge core_clk or negedge core_link_reset_n) begin
    if (!core_link_reset_n) begin
      start_late <= 1'b0;
      abort_late <= 1'b0;
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      start_late <= start_sync;
      abort_late <= abort_sync;
      start_seen <= start_late;
      abort_seen <= abort_late;
    end
  end

  assign start = start_late ^ start_seen;
  assign abort = abort_late ^ abort_seen;

  // status to TCK
  logic        done;
  logic        running;
  logic [17:0] fail;
  logic        done_tck;
  logic        running_tck;
  logic [17:0] fail_tck;

  ovf_sync #(
    .WIDTH (20)
  ) u_status_sync (
    .clk   (tap_tck),
    .rst_n (tap_reset_n),
    .d     ({fail, running, done}),
    .q     ({fail_tck, running_tck, done_tck})
  );

  ovf_tap u_tap (
    .tck          (tap_tck),
    .rst_n        (tap_reset_n),
    .link_rst_n   (tap_link_reset_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .bist_done    (done_tck),
    .bist_running (running_tck),
    .bist_fail    (fail_tck),
    .start_toggle (start_toggle),
    .abort_toggle (abort_toggle)
  );

  ovf_bist_ctrl u_bist_ctrl (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start            (start),
    .abort            (abort),
    .tap_live         (tap_live),
    .bist_hold        (bist_hold),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_quiesce_ack (bist_quiesce_ack),
    .bist_fail        (bist_fail),
    .lb_fail          (lb_fail),
    .done             (done),
    .running          (running),
    .fail             (fail)
  );

  assign bist_active = running;

endmodule
