--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,13 @@
 ``fus_first`` and ``fus_last`` on (0, 0) and (255, N - 1) only; no other
 ``fus_valid`` may appear, and the outputs are 0 between pixels. The value is
 the blend of the four samples from the case files with each camera's weight
-kept or set to 0.
+kept or set to 0. A weight below ``W_FLOOR`` counts as 0.
+
+The checker notes each ``W_FLOOR`` write from the moment it is issued until
+its access ends, since the register changes somewhere in between. A pixel
+fed after the end must use the new value, a pixel presented before the
+write was issued must use the old one, and a pixel in flight across it may
+use either. In every case all four weights of a pixel use one value.
 
 Whether a camera counts is worked out from the sources' own record of
 markers and completed rows:
@@ -96,8 +102,11 @@
 * ``hgt_ready`` never low inside a strip except for a core reset or BIST.
 * ``apb_pready`` never high during ``apb_presetn``, ``apb_prdata`` 0 outside
   a read transfer, and no PSLVERR where none is expected.
+* ``ID`` and ``W_FLOOR`` at their reset values after power-up, and IDCODE at
+  0x10F50001.
 * Complete case files, each ``expect.hex`` equal to the blend of its sample
-  files, and at least one pixel checked.
+  files under the ``W_FLOOR`` of its configuration (0 where it writes none),
+  and at least one pixel checked.
 * A watchdog on each run.
 
 The first failure prints its reason and ``BENCH FAIL``; a run that ends with
@@ -124,8 +133,12 @@
   that waits on a pending commit, which must be cancelled while every
   register keeps its value. A core reset hits the same kind of waiting write,
   which must end with PSLVERR within 8 cycles. A TAP reset stops a running
-  BIST, after which IDCODE is selected and ``BIST_STATUS`` reads 0. Last, all
-  seven resets come at once. A clean strip follows each of them.
+  BIST, after which IDCODE is selected and ``BIST_STATUS`` reads 0. Then all
+  seven resets come at once. Last, ``W_FLOOR`` must read 0x3FF after a write
+  of all ones, keep its value through an APB reset and be cleared by a core
+  reset, each read in the first cycle the reset allows, and a write during
+  that core reset must end with PSLVERR and write nothing. A clean strip
+  follows each of them.
 
 ``+test=sweep``
   A camera reset of minimum length placed in each of 12 consecutive core
@@ -152,7 +165,24 @@
   would reach the next access. commit_b's shadow sets are written while strip
   commit_a waits and runs, and the commit is requested inside it. A shadow
   read must not wait, a shadow write must wait until the end of the strip, and
-  the two strips must match commit_a and commit_b entirely.
+  the two strips must match commit_a and commit_b entirely. Then floor/tie
+  runs with floor/raised's ``W_FLOOR`` written in its row 2. That write takes
+  effect at once, so row 0 must use tie's floor and rows 2 and 3 raised's.
+
+  Last, a commit is copied with a strip's first fed pixel. A ``COMMIT``
+  that reaches the partitions in the cycle of that pixel is too late for
+  the strip, so the latest one still in time is copied with it. The height
+  source holds row 1 back and releases it a given number of core cycles
+  after the APB edge that drives the ``COMMIT`` write. That edge is chosen
+  so that the next core edge after the one taking the write lies in
+  mid-period, which makes the request cross at the same core edge in every
+  trial. ``COMMIT`` is read in row 2, 0 meaning in time and 0xF late, and
+  the offset moves by one cycle from strip to strip until one offset is in
+  time and the one below it late. Each of these strips commits the sets
+  already in force, so it must match commit_a whatever the outcome. Then
+  commit_b's sets are written and committed at the offset found, must be
+  in time and must give the whole strip. Here offset 1 is late and 2 in
+  time, so the sweep takes two strips.
 
 ``+test=disable``
   Camera n disabled and silent, all cameras disabled while they stream,
@@ -182,16 +212,24 @@
   The edges case, whose footprints lie on every window edge and limit, with
   the cameras sending their markers before the strip is presented, since none
   counts as late before the first strip after a reset. Then steep with
-  ``NORM_S`` = 0, and slopes, whose normals take every exponent k from 0 to
-  10, all with every pixel checked.
+  ``NORM_S`` = 0, slopes, whose normals take every exponent k from 0 to 10,
+  floor/tie, whose ``W_FLOOR`` some valid weights equal exactly, and
+  floor/full at ``W_FLOOR`` = 1023, all with every pixel checked.
 
 ``+test=bist``
   BIST is started from the TAP in the middle of a row. The strip is
   abandoned with its fed pixels still out, no handshake is taken while BIST
   runs, ``STATUS`` shows BIST and ``BIST_CTRL`` captures RUNNING. ABORT must
-  end the run with ``BIST_STATUS`` at 0, and a second run must end with DONE
-  and no FAIL bit. IDCODE, read through Pause-IR and Pause-DR, must be
-  0x00F50001, and a new strip must run exact.
+  end the run with ``BIST_STATUS`` at 0. The march runs one background for
+  5,120 accesses (about 44 us) and then the other, from about 1 us after
+  START, so two more runs are aborted 30 us and 70 us after START, in the
+  solid and the checkerboard background. ``BIST_STATUS`` must read RUNNING
+  without DONE just before and 0 after each ABORT. A clean strip follows,
+  and a last run started in the middle of the next strip must end with DONE
+  and no FAIL bit. The banks' last reads before that run are functional
+  ones, which a collar must not compare. IDCODE, read through Pause-IR and
+  Pause-DR, must be 0x10F50001. A ``W_FLOOR`` value written while BIST runs
+  must still be there, and a new strip must run exact with it.
 
 ``+test=numbering``
   Camera n is reset right after it sent the marker of the next strip and
@@ -234,28 +272,15 @@
   also fall in the cycles next to a change of B_BIST_EN, where the datasheet
   forbids accesses. The macro model does not check that rule, and no port
   shows it.
+* ``ovf_bist_ctrl``: ``aborted`` stuck at 0 where MARCH takes an abort.
+  Synthesis turns MARCH's update of ``aborted`` into ``aborted | stop``,
+  and the mutant drops the first term, so MARCH loads ``stop``. ``aborted``
+  is 0 in every cycle of MARCH, because IDLE clears it and DRAIN, QUIESCE
+  and SETUP set it only as they leave for EXIT, so both forms load the same
+  value. An ABORT in MARCH is still recorded. A lost one is a different
+  fault (tests/cases/bist_abort_in_march.sed), which the bist run kills in
+  both backgrounds.
 
-Two survivors of the top's mutant check can change a port in a run that
-the specification allows, but in none of the locked runs.
-
-``ovf_bist_ctrl``: ``aborted`` stuck at 0 where MARCH takes an abort. The
-abort is a one-cycle pulse, so EXIT then sees neither ``aborted`` nor
-``stop``, collects the fail bits and sets ``DONE``, where an ABORT must
-leave ``DONE`` at 0. None of the locked runs aborts during MARCH. The unit
-test of the BIST controller aborts in every state of a run and kills the
-mutant (tests/cases/bist_abort_in_march.sed, ``make test-bist-ctrl-fault``),
-and it stays a known weakness of the sign-off runs. Release 1.1's notes
-took this survivor for a clearing of ``aborted`` in MARCH, where it is 0
-anyway, which was wrong.
-
-The other is in the coefficient unit. With bit 6 of set 0's
-second constant read as 0 from the shadow set in the cycle of a copy
-(``ovf_cam_coef``), a commit that is copied in the cycle of a strip's first
-fed pixel takes a wrong constant into the active set, and the locked runs
-never copy a commit in that cycle. The datapath unit test makes that case
-and kills the mutant at ``COEF_SETS`` 3 and 1 (tests/cases/coef_shadow_const_bit.sed,
-``make test-datapath-fault``). The locked testbench cannot be changed, so
-this stays a known weakness of the sign-off runs.
 
 Findings covered
 ----------------
--- a/tb/ovf_tb.sv
+++ b/tb/ovf_tb.sv
@@ -229,12 +229,12 @@
       "resets":    begin watchdog_ns = 0.7e6; start_watchdog(); u_upset.run_resets(); end
       "sweep":     begin watchdog_ns = 0.9e6; start_watchdog(); u_upset.run_sweep(); end
       "random":    begin watchdog_ns = 0.25e6; start_watchdog(); u_upset.run_random(); end
-      "commit":    begin watchdog_ns = 0.25e6; start_watchdog(); u_flow.run_commit(); end
+      "commit":    begin watchdog_ns = 0.4e6; start_watchdog(); u_flow.run_commit(); end
       "disable":   begin watchdog_ns = 0.3e6; start_watchdog(); u_flow.run_disable(); end
       "late":      begin watchdog_ns = 0.6e6; start_watchdog(); u_flow.run_late(); end
       "strips":    begin watchdog_ns = 0.5e6; start_watchdog(); u_flow.run_strips(); end
-      "edges":     begin watchdog_ns = 0.2e6; start_watchdog(); u_flow.run_edges(); end
-      "bist":      begin watchdog_ns = 0.4e6; start_watchdog(); u_upset.run_bist(); end
+      "edges":     begin watchdog_ns = 0.3e6; start_watchdog(); u_flow.run_edges(); end
+      "bist":      begin watchdog_ns = 0.5e6; start_watchdog(); u_upset.run_bist(); end
       "numbering": begin watchdog_ns = 0.3e6; start_watchdog(); u_upset.run_numbering(); end
       default:     bench_fail($sformatf("unknown test '%s'", test));
     endcase
@@ -246,11 +246,12 @@
     logic [NUM_CASES-1:0] used;
     case (test)
       "workload":  used = (1 << CASE_WORKLOAD_A) | (1 << CASE_WORKLOAD_B);
-      "commit":    used = (1 << CASE_COMMIT_A) | (1 << CASE_COMMIT_B);
+      "commit":    used = (1 << CASE_COMMIT_A) | (1 << CASE_COMMIT_B) | (1 << CASE_TIE) | (1 << CASE_RAISED);
       "disable":   used = (1 << CASE_ODD3) | (1 << CASE_ODD5) | (1 << CASE_FLAT);
       "strips",
       "random":    used = (1 << CASE_ODD3) | (1 << CASE_ODD5);
-      "edges":     used = (1 << CASE_EDGES) | (1 << CASE_STEEP) | (1 << CASE_SLOPES);
+      "edges":     used = (1 << CASE_EDGES) | (1 << CASE_STEEP) | (1 << CASE_SLOPES) | (1 << CASE_TIE) |
+                          (1 << CASE_FULL);
       "sweep":     used = (1 << CASE_ODD3);
       default:     used = (1 << CASE_ODD5);
     endcase
@@ -303,6 +304,7 @@
   task automatic setup(input int case_id);
     power_up();
     apb_expect(REG_ID, ID_VALUE);
+    apb_expect(REG_W_FLOOR, 32'h0);
     configure(case_id);
   endtask
 
@@ -357,12 +359,13 @@
   // Stimulus queues
 
   task automatic queue_strip(input int case_id, input int number, input logic [3:0] require,
-                             input int idle = LINE_IDLE);
+                             input int idle = LINE_IDLE, input int hold_row = 0);
     height_strip_t command;
     command.case_id = case_id;
     command.number = number % 4;
     command.idle = idle;
     command.require = require;
+    command.hold_row = hold_row;
     u_height.push(command);
   endtask
 
@@ -415,14 +418,18 @@
     logic [31:0] rdata;
     logic        error;
     logic        abandoned;
+    realtime     started;
+    started = $realtime;
     u_apb.access(1'b1, addr, data, 1'b0, rdata, error, abandoned, CHECK_OK);
-    note_write(addr, data);
+    note_write(addr, data, started);
   endtask
 
-  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
+  // W_FLOOR changes somewhere between the call and the end of the access
+  function automatic void note_write(input logic [11:0] addr, input logic [31:0] data, input realtime started);
     if (addr == REG_CTRL) u_check.cam_enable = data[3:0];
     if (addr == REG_PRIME_LIMIT) u_check.prime_limit = int'(data[15:0]);
     if (addr == REG_STATUS) u_check.clear_lost(data[7:4]);
+    if (addr == REG_W_FLOOR) u_check.floor_written(data[9:0], started, $realtime);
   endfunction
 
   task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
@@ -452,6 +459,7 @@
     apb_expect(REG_PRIME_LIMIT, 32'(PRIME_LIMIT_RESET));
     apb_expect(REG_NORM_S, 32'h0);
     apb_expect(REG_COMMIT, 32'h0);
+    apb_expect(REG_W_FLOOR, 32'h0);
     apb_expect(view_addr(2, 2), 32'h0);
     apb_expect(coef_addr(1, 0, 3), 32'h0);
     expect_error(coef_addr(1, COEF_SETS, 3));
@@ -517,14 +525,15 @@
 
   // An APB access presented within 3 cycles of a reset is held until the
   // register side is out of reset, or ends with PSLVERR and reads 0
-  task automatic apb_first_after_reset(input string which);
+  task automatic apb_first_after_reset(input string which, input logic [11:0] addr = REG_ID,
+                                       input logic [31:0] value = ID_VALUE);
     logic [31:0] data;
     logic        error;
     logic        abandoned;
-    u_apb.access(1'b0, REG_ID, 32'd0, 1'b1, data, error, abandoned);
-    if (!(error && data == 32'd0) && !(!error && data == ID_VALUE))
-      bench_fail($sformatf("the APB read in the first cycle after the %0s gave 0x%08h with PSLVERR %0d",
-                           which, data, error));
+    u_apb.access(1'b0, addr, 32'd0, 1'b1, data, error, abandoned);
+    if (!(error && data == 32'd0) && !(!error && data == value))
+      bench_fail($sformatf("the APB read of 0x%03h in the first cycle after the %0s gave 0x%08h with PSLVERR %0d",
+                           addr, which, data, error));
   endtask
 
   // TAP
--- a/tb/ovf_tb_cases.sv
+++ b/tb/ovf_tb_cases.sv
@@ -13,6 +13,7 @@
   logic [31:0] expected [NUM_CASES][MAX_PIXELS];
   int          rows     [NUM_CASES];
   int          writes   [NUM_CASES];
+  logic [9:0]  w_floor  [NUM_CASES];
   bit          loaded   [NUM_CASES];
 
   logic [31:0] file32 [MAX_PIXELS];
@@ -26,6 +27,7 @@
       loaded[i] = 1'b0;
       rows[i] = 0;
       writes[i] = 0;
+      w_floor[i] = '0;
     end
   end
 
@@ -79,6 +81,8 @@
     for (int i = 0; i < writes[id]; i++) setting[id][i] = file44[i];
     if (file44[writes[id] - 1] != {REG_COMMIT, 32'hF})
       bench_fail($sformatf("case %s does not end its configuration with COMMIT = 0xF", case_name[id]));
+    for (int i = 0; i < writes[id]; i++)
+      if (file44[i][43:32] == REG_W_FLOOR) w_floor[id] = file44[i][9:0];
 
     expect_words({dir, "height.hex"}, n * WIDTH);
     $readmemh({dir, "height.hex"}, file16);
@@ -108,9 +112,9 @@
     for (int i = 0; i < n * WIDTH; i++) begin
       expected[id][i] = file32[i];
       for (int c = 0; c < 4; c++) four[c] = sample[id][c][i];
-      if (blend(four, 4'hF) != file32[i])
-        bench_fail($sformatf("case %s pixel %0d: expect.hex 0x%08h, samples give 0x%08h",
-                             case_name[id], i, file32[i], blend(four, 4'hF)));
+      if (blend(four, 4'hF, w_floor[id]) != file32[i])
+        bench_fail($sformatf("case %s pixel %0d: expect.hex 0x%08h, samples give 0x%08h at W_FLOOR %0d",
+                             case_name[id], i, file32[i], blend(four, 4'hF, w_floor[id]), w_floor[id]));
     end
     loaded[id] = 1'b1;
   endtask
--- a/tb/ovf_tb_check.sv
+++ b/tb/ovf_tb_check.sv
@@ -71,6 +71,13 @@
   int         queued [4];
   int         markers_queued = 0;
 
+  // W_FLOOR writes since the last core reset. A value may hold from the
+  // start of its write and holds from its end at the latest.
+  localparam int FLOOR_HISTORY = 8;
+  logic [9:0] floor_value [$];
+  realtime    floor_start [$];
+  realtime    floor_done  [$];
+
   initial begin
     queue.delete();
     for (int c = 0; c < 4; c++) begin
@@ -83,6 +90,7 @@
       void_time[c].delete();
       reset_time[c].delete();
     end
+    floor_reset(0.0);
   end
 
   function automatic int slot_of(input int id);
@@ -251,6 +259,32 @@
     lost_must = 4'h0;
     lost_may = 4'h0;
     flush_end = 0.0;
+    floor_reset(now);
+  endfunction
+
+  function automatic void floor_reset(input realtime now);
+    floor_value.delete();
+    floor_start.delete();
+    floor_done.delete();
+    floor_written('0, now, now);
+  endfunction
+
+  function automatic void floor_written(input logic [9:0] value, input realtime start, input realtime done);
+    floor_value.push_back(value);
+    floor_start.push_back(start);
+    floor_done.push_back(done);
+    // older values lie far behind every pixel in flight
+    if (floor_value.size() > FLOOR_HISTORY) begin
+      void'(floor_value.pop_front());
+      void'(floor_start.pop_front());
+      void'(floor_done.pop_front());
+    end
+  endfunction
+
+  // Whether W_FLOOR value i can have held while a pixel was between its feed and now
+  function automatic bit floor_possible(input int i, input realtime feed_time);
+    if (floor_start[i] > $realtime) return 1'b0;
+    return i == floor_value.size() - 1 || floor_done[i + 1] >= feed_time;
   endfunction
 
   function automatic void clear_lost(input logic [3:0] bits);
@@ -492,6 +526,8 @@
     logic [31:0] likely;
     logic [3:0]  sure;
     logic [3:0]  either;
+    logic [9:0]  newest;
+    string       floors;
     bit          matched;
     longint      latency;
     slot = slot_of(entry.strip);
@@ -513,17 +549,25 @@
       either[c] = (state[c] == CAM_EITHER);
       four[c] = ovf_tb.u_cases.sample[s_case[slot]][c][index];
     end
+    // one floor for all four weights, the old or the new one while a write is in flight
     seen = {fus_intensity, fus_weight};
     matched = 1'b0;
-    for (int mask = 0; mask < 16; mask++) begin
-      if ((4'(mask) & ~(sure | either)) != 0 || (sure & ~4'(mask)) != 0) continue;
-      if (blend(four, 4'(mask)) == seen) matched = 1'b1;
+    newest = '0;
+    floors = "";
+    for (int i = 0; i < floor_value.size(); i++) begin
+      if (!floor_possible(i, entry.feed_time)) continue;
+      newest = floor_value[i];
+      floors = {floors, $sformatf(" %0d", newest)};
+      for (int mask = 0; mask < 16; mask++) begin
+        if ((4'(mask) & ~(sure | either)) != 0 || (sure & ~4'(mask)) != 0) continue;
+        if (blend(four, 4'(mask), newest) == seen) matched = 1'b1;
+      end
     end
-    likely = blend(four, sure | either);
+    likely = blend(four, sure | either, newest);
     if (!matched)
-      bench_fail($sformatf("strip %0d pixel (%0d, %0d): fused 0x%04h weight 0x%04h, expected 0x%04h weight 0x%04h (cameras in sync %b, either %b)",
+      bench_fail($sformatf("strip %0d pixel (%0d, %0d): fused 0x%04h weight 0x%04h, expected 0x%04h weight 0x%04h (cameras in sync %b, either %b, W_FLOOR%0s)",
                            entry.strip, entry.x, entry.y, seen[31:16], seen[15:0], likely[31:16], likely[15:0],
-                           sure, either));
+                           sure, either, floors));
 
     latency = cycle - s_accept_cycle[slot][index];
     if (latency > latency_max) latency_max = latency;
--- a/tb/ovf_tb_flow.sv
+++ b/tb/ovf_tb_flow.sv
@@ -11,6 +11,14 @@
   localparam int  SLOW_IDLE     = 300;
   localparam int  DISCARD_BEATS = 17 * BEATS;
 
+  // COMMIT sweep: first offset and most trials
+  localparam int  COMMIT_OFFSET = 1;
+  localparam int  COMMIT_TRIALS = 8;
+
+  realtime core_edge = 0.0;
+
+  always @(posedge ovf_tb.core_clk) core_edge = $realtime;
+
   // Two textured strips back to back at the line rate
   task automatic run_workload();
     real rate;
@@ -40,6 +48,11 @@
     realtime     started;
     realtime     last_feed;
     bit          written;
+    int          offset;
+    int          found;
+    int          trials;
+    bit          late;
+    bit          outcome [int];
     ovf_tb.setup(CASE_COMMIT_A);
     count = ovf_tb.u_cases.writes[CASE_COMMIT_A];
     if (ovf_tb.u_cases.writes[CASE_COMMIT_B] != count)
@@ -105,6 +118,94 @@
     ovf_tb.queue_strip(CASE_COMMIT_B, 2, 4'hF);
     ovf_tb.wait_idle();
     ovf_tb.check_lost();
+
+    // Unlike a coefficient, W_FLOOR takes effect at once. raised's floor is
+    // written in row 2 of tie's strip, so row 0 must use tie's floor and
+    // rows 2 and 3 raised's.
+    ovf_tb.configure(CASE_TIE);
+    ovf_tb.queue_cameras(4'hF, CASE_TIE, 3, 2);
+    ovf_tb.queue_strip(CASE_TIE, 3, 4'hF);
+    ovf_tb.wait_accept(2, WIDTH / 2, 2);
+    ovf_tb.apb_write(REG_W_FLOOR, 32'(ovf_tb.u_cases.w_floor[CASE_RAISED]));
+    if (ovf_tb.u_check.accept_strip != 2 || ovf_tb.u_check.accept_index >= 3 * WIDTH)
+      bench_fail("the W_FLOOR write in strip 2 ended after row 3 was fed");
+    ovf_tb.wait_idle();
+    ovf_tb.check_lost();
+
+    // The latest COMMIT that a strip start still takes is copied with the
+    // strip's first fed pixel. The sweep moves row 1 of commit_a strips by
+    // one core cycle against the write until one offset is in time and the
+    // one below it late. Each trial commits the sets already in force, so
+    // every strip must match commit_a whatever the outcome.
+    ovf_tb.apb_write(REG_W_FLOOR, 32'h0);
+    ovf_tb.configure(CASE_COMMIT_A);
+    offset = COMMIT_OFFSET;
+    found = -1;
+    trials = 0;
+    while (found < 0) begin
+      if (trials == COMMIT_TRIALS)
+        bench_fail($sformatf("%0d COMMIT offsets from %0d on found no strip start", trials, COMMIT_OFFSET));
+      commit_trial(CASE_COMMIT_A, 4 + trials, 3 + trials, offset, late);
+      trials++;
+      outcome[offset] = late;
+      if (late && outcome.exists(offset + 1) && !outcome[offset + 1]) found = offset + 1;
+      else if (!late && outcome.exists(offset - 1) && outcome[offset - 1]) found = offset;
+      else offset = late ? offset + 1 : offset - 1;
+    end
+
+    // commit_b's sets, committed at that offset, are the whole strip's
+    for (int i = first_coef; i < count - 1; i++) begin
+      other = ovf_tb.u_cases.setting[CASE_COMMIT_B][i];
+      ovf_tb.apb_write(other[43:32], other[31:0]);
+    end
+    commit_trial(CASE_COMMIT_B, 4 + trials, 3 + trials, found, late);
+    if (late) bench_fail($sformatf("commit_b's COMMIT at offset %0d was late for its strip", found));
+    ovf_tb.wait_idle();
+    ovf_tb.check_lost();
+  endtask
+
+  // A strip whose row 1 is released offset core cycles after the APB edge
+  // that drives a COMMIT write, and whether the commit was still pending in
+  // row 2
+  task automatic commit_trial(input int case_id, input int number, input int tag, input int offset,
+                              output bit late);
+    logic [31:0] data;
+    logic        error;
+    logic        abandoned;
+    realtime     after;
+    int          id;
+    ovf_tb.queue_cameras(4'hF, case_id, number, tag);
+    ovf_tb.queue_strip(case_id, number, 4'hF, LINE_IDLE, 1);
+    while (!ovf_tb.u_height.held) @(posedge ovf_tb.core_clk);
+    id = ovf_tb.u_height.strip_id;
+
+    // The APB edge that takes the write is followed by a core edge in
+    // mid-period, so that the request crosses at the same core edge in every
+    // trial and on a netlist as well. Two core edges then lie between the
+    // edge that drives the write and the one that takes it.
+    do begin
+      @(posedge ovf_tb.apb_pclk);
+      after = $realtime + APB_NS - core_edge;
+      while (after >= ovf_tb.core_clock_ns) after -= ovf_tb.core_clock_ns;
+      after = ovf_tb.core_clock_ns - after;
+    end while (after < 0.35 * ovf_tb.core_clock_ns || after > 0.65 * ovf_tb.core_clock_ns);
+    #1.0;
+    fork
+      ovf_tb.u_apb.access(1'b1, REG_COMMIT, 32'hF, 1'b1, data, error, abandoned, CHECK_OK);
+      begin
+        repeat (offset) @(posedge ovf_tb.core_clk);
+        #1.0;
+        ovf_tb.u_height.release_row = 1'b1;
+      end
+    join
+
+    ovf_tb.wait_accept(id, 0, 2);
+    ovf_tb.apb_read(REG_COMMIT, data);
+    if (data != 32'h0 && data != 32'hF)
+      bench_fail($sformatf("COMMIT reads 0x%08h in row 2 of strip %0d", data, id));
+    late = data[0];
+    $display("%0.3f ns: COMMIT %0d cycles before row 1 of strip %0d, %0s", $realtime, offset, id,
+             late ? "late" : "in time");
   endtask
 
   // Every camera reset on the slow core clock and released just after a core
@@ -317,9 +418,9 @@
     end while (waiting >= 0);
   endtask
 
-  // Footprints on every window edge, then steep normals and every exponent
-  // of the normal. The cameras send first, since before the first strip
-  // after a reset no marker counts as late.
+  // Footprints on every window edge, then steep normals, every exponent of
+  // the normal and the weight floor. The cameras send first, since before
+  // the first strip after a reset no marker counts as late.
   task automatic run_edges();
     ovf_tb.setup(CASE_EDGES);
     ovf_tb.queue_cameras(4'hF, CASE_EDGES, 0, 0);
@@ -337,6 +438,20 @@
     ovf_tb.queue_strip(CASE_SLOPES, 2, 4'hF);
     ovf_tb.wait_idle();
     ovf_tb.check_lost();
+
+    // W_FLOOR at a weight that valid samples equal, then at 1023, which only clamped weights pass
+    ovf_tb.configure(CASE_TIE);
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'(ovf_tb.u_cases.w_floor[CASE_TIE]));
+    ovf_tb.queue_cameras(4'hF, CASE_TIE, 3, 3);
+    ovf_tb.queue_strip(CASE_TIE, 3, 4'hF);
+    ovf_tb.wait_idle();
+
+    ovf_tb.configure(CASE_FULL);
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'h3FF);
+    ovf_tb.queue_cameras(4'hF, CASE_FULL, 0, 4);
+    ovf_tb.queue_strip(CASE_FULL, 0, 4'hF);
+    ovf_tb.wait_idle();
+    ovf_tb.check_lost();
   endtask
 
 endmodule
--- a/tb/ovf_tb_height.sv
+++ b/tb/ovf_tb_height.sv
@@ -36,6 +36,10 @@
   realtime random_first_until = 0.0;
   bit      abandon_ok = 1'b0;
 
+  // a held row waits in its gap until released
+  bit      held = 1'b0;
+  bit      release_row = 1'b0;
+
   // first handshake after a BIST start, for the BIST window check
   bit      watch = 1'b0;
   realtime watch_first = 0.0;
@@ -128,8 +132,15 @@
       if (state == S_GAP) begin
         if (gap > 0) gap--;
         if (gap == 0) begin
-          if (y == rows) start_next();
-          else state = S_ROW;
+          if (y == rows) begin
+            start_next();
+          end else if (y == current.hold_row && !release_row) begin
+            held = 1'b1;
+          end else begin
+            held = 1'b0;
+            release_row = 1'b0;
+            state = S_ROW;
+          end
         end
       end
       if (state == S_IDLE) start_next();
--- a/tb/ovf_tb_pkg.sv
+++ b/tb/ovf_tb_pkg.sv
@@ -51,10 +51,14 @@
   localparam int CASE_FLAT       = 7;
   localparam int CASE_STEEP      = 8;
   localparam int CASE_SLOPES     = 9;
-  localparam int NUM_CASES       = 10;
+  localparam int CASE_TIE        = 10;
+  localparam int CASE_RAISED     = 11;
+  localparam int CASE_FULL       = 12;
+  localparam int NUM_CASES       = 13;
 
   string case_name [NUM_CASES] = '{"workload_a", "workload_b", "odd3", "odd5", "edges",
-                                   "commit_a", "commit_b", "flat", "steep", "slopes"};
+                                   "commit_a", "commit_b", "flat", "steep", "slopes",
+                                   "floor/tie", "floor/raised", "floor/full"};
   string camera_name [4] = '{"n", "e", "s", "w"};
 
   // registers
@@ -64,15 +68,18 @@
   localparam logic [11:0] REG_PRIME_LIMIT = 12'h00C;
   localparam logic [11:0] REG_NORM_S      = 12'h010;
   localparam logic [11:0] REG_COMMIT      = 12'h014;
+  localparam logic [11:0] REG_W_FLOOR     = 12'h018;
   localparam logic [31:0] ID_VALUE        = 32'h4F56_4631;
   localparam int          COEF_SETS       = 1;
   localparam logic [15:0] PRIME_LIMIT_RESET = 16'h0040;
+  // W_FLOOR value of the reset and BIST runs, alternate bits set
+  localparam logic [9:0]  FLOOR_PATTERN   = 10'h2AA;
 
   // TAP
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h00F5_0001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h10F5_0001;
 
   // camera state for one pixel
   localparam int CAM_IN     = 0;
@@ -102,12 +109,14 @@
   } camera_strip_t;
 
   // One height strip. idle is the gap after each row, and require names the
-  // cameras that must be in sync for it.
+  // cameras that must be in sync for it. A hold_row above 0 keeps that row
+  // back until the run releases it.
   typedef struct {
     int         case_id;
     int         number;
     int         idle;
     logic [3:0] require;
+    int         hold_row;
   } height_strip_t;
 
   // One fused pixel the checker waits for
@@ -132,6 +141,7 @@
     int index;
     if (addr == REG_CTRL || addr == REG_COMMIT) return {28'd0, data[3:0]};
     if (addr == REG_PRIME_LIMIT || addr == REG_NORM_S) return {16'd0, data[15:0]};
+    if (addr == REG_W_FLOOR) return {22'd0, data[9:0]};
     if (addr >= 12'h020 && addr < 12'h060) return {{16{data[15]}}, data[15:0]};
     index = int'(addr[5:2]);
     case (index)
@@ -142,16 +152,18 @@
     endcase
   endfunction
 
-  // Fused result {intensity, weight} of four samples under a camera mask.
-  // The weights are Q0.10 and the weight output is their sum in Q2.14.
-  function automatic logic [31:0] blend(input logic [35:0] sample [4], input logic [3:0] mask);
+  // Fused result {intensity, weight} of four samples under a camera mask,
+  // with every weight below the floor taken as 0. The weights are Q0.10 and
+  // the weight output is their sum in Q2.14.
+  function automatic logic [31:0] blend(input logic [35:0] sample [4], input logic [3:0] mask,
+                                        input logic [9:0] w_floor = 10'd0);
     logic [11:0] weight_sum;
     logic [27:0] value_sum;
     logic [15:0] intensity;
     weight_sum = '0;
     value_sum = '0;
     for (int c = 0; c < 4; c++) begin
-      if (mask[c] && sample[c][32]) begin
+      if (mask[c] && sample[c][32] && sample[c][25:16] >= w_floor) begin
         weight_sum = weight_sum + 12'(sample[c][25:16]);
         value_sum = value_sum + 28'(sample[c][25:16]) * 28'(sample[c][15:0]);
       end
--- a/tb/ovf_tb_upset.sv
+++ b/tb/ovf_tb_upset.sv
@@ -7,6 +7,9 @@
 
   realtime armed_at = 0.0;
 
+  // ABORT times after START, in ns
+  localparam realtime ABORT_AT [2] = '{30.0e3, 70.0e3};
+
   // Camera sources and the height source report their first handshake from now on
   function automatic void arm_watch();
     armed_at = $realtime;
@@ -55,6 +58,15 @@
     arm_watch();
   endtask
 
+  // START again with discard traffic waiting
+  task automatic restart_bist();
+    ovf_tb.u_height.present_garbage(1);
+    ovf_tb.abandon_cameras(4'hF, 4);
+    ovf_tb.bist_start();
+    #2000.0;
+    arm_watch();
+  endtask
+
   task automatic leave_bist();
     ovf_tb.u_check.hold = 1'b0;
     ovf_tb.u_height.abandon_ok = 1'b0;
@@ -207,6 +219,43 @@
     ovf_tb.present_first(CASE_ODD5, 12, 4'hF, 12);
     ovf_tb.wait_idle();
     ovf_tb.check_lost();
+
+    // W_FLOOR keeps bits 9:0 only and survives an APB reset
+    ovf_tb.apb_write(REG_W_FLOOR, 32'hFFFF_FFFF);
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'h3FF);
+    ovf_tb.apb_write(REG_W_FLOOR, {22'h3F_FFFF, FLOOR_PATTERN});
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'(FLOOR_PATTERN));
+    @(posedge ovf_tb.apb_pclk);
+    #3.0;
+    ovf_tb.pulse_apb_reset(RESET_NS);
+    ovf_tb.apb_first_after_reset("APB reset", REG_W_FLOOR, 32'(FLOOR_PATTERN));
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'(FLOOR_PATTERN));
+
+    // A core reset clears it, and a write during the reset ends with PSLVERR
+    // and writes nothing. The reset is two APB cycles longer than the others,
+    // so that the write has ended inside it and the read after it falls in
+    // the first cycle.
+    @(posedge ovf_tb.core_clk);
+    #2.0;
+    ends = $realtime + RESET_NS + 2 * APB_NS;
+    fork
+      ovf_tb.pulse_core_reset(RESET_NS + 2 * APB_NS);
+      begin
+        @(negedge ovf_tb.apb_pclk);
+        ovf_tb.u_apb.access(1'b1, REG_W_FLOOR, 32'h3FF, 1'b1, data, error, abandoned);
+        if (abandoned || !error)
+          bench_fail($sformatf("a W_FLOOR write during the core reset ended with PSLVERR %0d", error));
+        if (ovf_tb.u_apb.access_cycles > 8 || $realtime > ends)
+          bench_fail($sformatf("a W_FLOOR write during the core reset took %0d cycles", ovf_tb.u_apb.access_cycles));
+      end
+    join
+    ovf_tb.apb_first_after_reset("core reset", REG_W_FLOOR, 32'h0);
+    ovf_tb.abandon_cameras(4'hF, 4);
+    ovf_tb.expect_reset_values();
+    ovf_tb.configure(CASE_ODD5);
+    ovf_tb.present_first(CASE_ODD5, 13, 4'hF, 13);
+    ovf_tb.wait_idle();
+    ovf_tb.check_lost();
   endtask
 
   function automatic void delay_camera(input int camera, input int cycles);
@@ -345,6 +394,8 @@
     // registers stay reachable and untouched
     ovf_tb.apb_expect(REG_STATUS, 32'h200, 32'h200);
     ovf_tb.apb_expect(REG_CTRL, 32'hF);
+    ovf_tb.apb_write(REG_W_FLOOR, 32'(FLOOR_PATTERN));
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'(FLOOR_PATTERN));
     ovf_tb.u_tap.scan_ir(IR_BIST_CTRL, captured_ir);
     ovf_tb.u_tap.scan_dr(2, 32'd0, value);
     if (value[1:0] != 2'b10) bench_fail($sformatf("BIST_CTRL captures %b while BIST runs", value[1:0]));
@@ -357,12 +408,33 @@
     check_watch(running);
     ovf_tb.u_check.void_cameras(running);
 
-    // a full run, with discard traffic waiting again
-    ovf_tb.u_height.present_garbage(1);
-    ovf_tb.abandon_cameras(4'hF, 4);
-    ovf_tb.bist_start();
-    #2000.0;
-    arm_watch();
+    // ABORT in the march of each background, which run 44 us each from
+    // about 1 us after START
+    foreach (ABORT_AT[i]) begin
+      restart_bist();
+      #(ABORT_AT[i] - 2000.0);
+      ovf_tb.bist_status(status, captured);
+      if (status[1:0] != 2'b10)
+        bench_fail($sformatf("BIST_STATUS reads 0x%05h %0.0f ns after START", status, ABORT_AT[i]));
+      running = captured;
+      ovf_tb.bist_control(2'b10);
+      ovf_tb.bist_status(status, captured);
+      if (status != 20'h0)
+        bench_fail($sformatf("BIST_STATUS reads 0x%05h after ABORT in the march", status));
+      check_watch(running);
+      ovf_tb.u_check.void_cameras(running);
+    end
+    leave_bist();
+
+    // A clean strip, then a full run from the middle of the next one. The
+    // banks' last reads before the run are then functional ones, which a
+    // collar must not compare.
+    ovf_tb.present_first(CASE_ODD5, 2, 4'hF, 2);
+    ovf_tb.queue_cameras(4'hF, CASE_ODD5, 3, 3);
+    ovf_tb.queue_strip(CASE_ODD5, 3, 4'hF);
+    ovf_tb.wait_accept(3, 100, 2);
+    #1.0;
+    enter_bist();
     running = armed_at;
     polls = 0;
     do begin
@@ -376,10 +448,11 @@
     ovf_tb.u_check.void_cameras(running);
     leave_bist();
 
-    // IDCODE through Pause-IR and Pause-DR
+    // IDCODE through Pause-IR and Pause-DR, and the floor written during BIST kept
     ovf_tb.tap_expect_idcode(1'b0, 13);
     ovf_tb.apb_expect(REG_STATUS, 32'h0, 32'h300);
-    ovf_tb.present_first(CASE_ODD5, 2, 4'hF, 2);
+    ovf_tb.apb_expect(REG_W_FLOOR, 32'(FLOOR_PATTERN));
+    ovf_tb.present_first(CASE_ODD5, 4, 4'hF, 4);
     ovf_tb.wait_idle();
     ovf_tb.check_lost();
   endtask
