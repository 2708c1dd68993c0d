Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and reported only faults that they could show with a
failing case. A second review of the plan followed, whose cases are S1 to S3.
The specification that came out of both, with strip numbers and the window
protocol's model, was reviewed again in the same way (T1 to T13). The
signed-off layouts of run 06 and the hand-off were reviewed in turn (C1 to
C7). C8 to C12 are faults of the release 1.0 hand-off and its checks that
came up in the work on release 1.1, each with its failing case. The plan for
release 2.0, which recovers area with the same function, was reviewed
against the specification and release 1.1's RTL (A1 to A5), and run 11's
check of the partition's Liberty view against flat timing gave A6. The plan
for release 2.1, the facing-weight floor made as an ECO on release 2.0's
routed top, was reviewed in the same way (E1 to E9); the make targets that
cover those run at commit 43d00ae. D1 to D7 are the
reset-domain crossings of release 2.1, where a reset of one domain alone
cleared registers that registers of another domain's clock, not on that
reset, kept sampling; release 2.2 carries their fixes.
Each row gives the case, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (tb/README.rst describes them).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a fixed lookahead, the flush of a strip keeps 15 of 16 slots busy
       for about 276 cycles and the next strip's rows need about 74 cycles
       each, so pixel (0, 0) of the next strip leaves after about 810 cycles
       against 336.
     - serious
     - The height input is held only at a strip's first pixel, until every
       enabled window holds camera rows 0 to 14; latency counts from the
       accepting handshake, and the gap between strips is left to the source.
     - ``test=workload`` (two strips back to back, every pixel's latency)
   * - R2
     - Row r read camera rows r+L-14 to r+L, so row 0 read stale slots marked
       valid and the last rows waited for rows of the next strip.
     - serious
     - Row r reads camera rows r to r+14; a camera strip carries N+14 rows;
       surplus rows are released as they complete, and missing rows make the
       camera drop out of sync.
     - ``test=strips`` (surplus and short camera strips)
   * - R3
     - With slot = row mod 16 restarted at each strip, the next strip's row 0
       overwrites a slot that the old strip's last row still reads, unless
       N+14 is a multiple of 16.
     - serious
     - Slots follow a running count that no strip resets; the strip's base
       travels with its marker.
     - ``test=strips`` (N = 3 and 5 back to back, against the model)
   * - R4
     - A footprint at v0 = 14 reads the slot being written; u0 = 255 reads the
       next slot pair's word.
     - moderate
     - Valid only with u0 <= 254 and v0 <= 13 and the rows delivered; an
       invalid footprint does not read (B_MEN low).
     - ``test=edges``
   * - R5
     - Gating row y+1 on its own window stalls every row by about 67 cycles
       (83 Mpixel/s).
     - moderate
     - Superseded by R1 and R7: only a strip's first pixel is held, against
       the fed row's window.
     - ``test=workload`` (``FIGURE fused_mpixel_per_s``)
   * - R6
     - A camera reset takes its Gray count from 11111 to 00000 in one step, so
       the core can read 10000 and take the window as complete.
     - serious
     - Every reset reaches both sides of a crossing; counts are held at zero
       while either side is in reset, and each count steps by one; the camera
       rejoins at its next strip start; after a core reset the top discards
       height input until ``hgt_first``.
     - ``test=resets`` (each reset alone in mid-traffic, at minimum length)
       and ``test=sweep`` (a camera reset in each cycle of a count and a
       marker crossing)
   * - R7
     - A camera 115 cycles late delays accepted pixels to about 447 cycles; a
       stopped camera holds ``hgt_ready`` low for ever.
     - serious
     - No camera holds the input within a strip; at a strip start the wait is
       bounded by ``PRIME_LIMIT``; a camera short of its window gives invalid
       samples, is marked lost and rejoins at a later strip.
     - ``test=late``
   * - R8
     - A BIST started while a camera writes can write a corrupt beat, and after
       BIST the windows hold March patterns that would be fused as valid.
     - serious
     - BIST entry holds the height input, drains, and waits for a quiesce
       acknowledge from every enabled camera before the enables switch with
       every MEN low; afterwards every camera is out of sync until the next
       strip.
     - ``test=bist``
   * - R9
     - A set of coefficients takes 7 to 13 APB writes; a strip start in the
       middle copies half of it.
     - moderate
     - A commit bit per camera, copied at a strip start; shadow writes wait
       while a commit is pending.
     - ``test=commit``
   * - R10
     - Scan replacement alone adds about 44,000 um2 to a partition, taking a
       1.722 mm2 core from 53% to 55.5%.
     - moderate
     - The outline is measured on the first full pass and frozen then.
     - the floorplan check on the routed partition (first full pass)
   * - R11
     - Four 1,000 um cores with margins and three channels need 4,230 um
       against a 4,100 um die.
     - moderate
     - The die is derived from the partition outline, margins and channels.
     - the floorplan check in CI
   * - R12
     - The Liberty times B_DOUT from B_CLK only; a BIST read clocked by a
       later B_BIST_CLK has less slack than reported.
     - moderate
     - B_CLK and B_BIST_CLK of each macro are one net (rtl/ovf_bank.sv,
       rtl/ovf_linebuf.sv).
     - the flat timing script (first full pass)
   * - R13
     - TopMetal2 is horizontal and the grid generator draws no north-south
       stripe on it; the middle north tap falls in a channel.
     - moderate
     - The north-south straps and TopVia2 arrays are drawn as special wires
       by script, with a strap down each channel that a tap falls in.
     - the top's IR check and the current-density script (first full pass)
   * - R14
     - The trunk is about 3.9 mm and the partition's clock must go round the
       bank column, so insertion is about 3.5 ns, not 2.4.
     - moderate
     - Budgets corrected; the top's local trees are delayed to the
       partitions' latency.
     - the flat insertion and skew script (first full pass)
   * - S1
     - A camera reset after its next strip's first beat was accepted makes it
       rejoin one strip late; the next height strip is fused with the
       following strip's image, and every later strip is one off.
     - serious
     - Strips are numbered on ``hgt_strip`` and ``cam_X_strip``; a camera whose
       marker is one strip ahead reports ``win_ahead``, is invalid for that
       strip only, and keeps its rows for the next; markers behind the height
       stream are dropped.
     - ``test=numbering``, ``test=sweep``
   * - S2
     - With 17 or more surplus rows the window fills and the next
       ``cam_X_first`` can never be accepted, so the next strip start hangs.
     - serious
     - When the camera is not in sync, ``released`` follows ``completed`` (or
       moves to the next marker's base), so surplus rows are released as they
       complete.
     - ``test=strips`` (17 surplus rows)
   * - S3
     - Banks chosen by camera row parity while the word follows the running
       slot: after an odd-length strip the next strip's row 0 lands in the
       same banks and words as the old strip's last row.
     - serious
     - The bank's row parity is the slot's parity (s & 1) for writes and reads,
       and the footprint rows are ordered by it.
     - ``test=strips`` (N = 3 and 5)
   * - T1
     - A camera whose marker arrives after its strip has started keeps the stale marker and stalls; at the next start the marker is dropped and the camera must deliver N+13 rows within the prime limit, so at N = 100 it is lost on every later strip (and all four cameras after an abandoned strip).
     - serious
     - While no strip start is pending, a marker that is not for the next strip is dropped at once, so the camera streams through its late strip and is primed for the next.
     - ``test=late`` (a camera that misses a start and rejoins)
   * - T2
     - Each strip boundary costs about 1,320 cycles (flush and 14 camera rows), so at a 288-cycle pitch the rate over a strip of 100 rows is 98.0 Mpixel/s, and a prime limit under about 17 fuses every second strip with weight 0.
     - moderate
     - Stated in the specification: 102.4 Mpixel/s is the rate within a strip's rows; keeping the line rate across strips needs N >= 42 and about 5 rows of source buffer. No area change (32 slots would double the banks).
     - ``test=workload`` (``FIGURE fused_mpixel_per_s`` over whole rows)
   * - T3
     - Strip numbers modulo 4 alias when a camera runs free (a dropped or disabled camera streams at the full link rate) and comes back four strips off.
     - moderate
     - Disabled and out-of-sync cameras are paced like cameras in sync, so none gets more than one strip ahead; a source must not deliver a strip passed by two or more.
     - ``test=disable``; stated as a source condition
   * - T4
     - When a CAM_EN change takes effect between strip starts was undefined; a disable within a strip lost the strip boundary and fused the next strip's rows.
     - moderate
     - Each partition takes its enable at the strip's first fed pixel for the whole strip, and keeps a disabled camera's markers.
     - ``test=disable``
   * - T5
     - BIST entry waited only for enabled cameras, while a disabled camera still writes its banks; a camera in reset never acknowledged.
     - moderate
     - BIST waits for all four acknowledgements; a camera in reset acknowledges at once; a stopped camera clock must be held in reset.
     - ``test=bist``
   * - T6
     - A coefficient write while the camera's commit is pending held the APB bus until the next strip start, possibly for ever.
     - moderate
     - A pending commit is copied at once when no strip is in progress, so the wait is at most one strip; an APB reset cancels a waiting write.
     - ``test=commit``
   * - T7
     - Meetings of requests with no stated outcome: NORM_S and VIEW writes during a strip, PRIME_LIMIT during a wait, START with ABORT, BIST while a start is pending, core reset during BIST, the first access after each reset.
     - moderate
     - Outcomes added to the interface's table and the Resets section.
     - ``test=resets``, ``test=bist``
   * - T8
     - The camera link's cam_X_first to cam_X_ready path had 0.70 ns after the 4.5 ns input and output budgets.
     - moderate
     - cam_X_ready comes from a register and no longer looks at the beat; hgt_ready's dependence on hgt_valid and hgt_first is one gate from registered terms.
     - ``signoff run --early`` and placed timing of both levels
   * - T9
     - IDCODE 0x00F50001 decodes as part 0x0F50, not 0x00F5.
     - minor
     - The description now says part 0x0F50.
     - ``test=bist`` (IDCODE read)
   * - T10
     - The seed at index 0 was stated as 130561 where the formula gives 130562, and fus_weight's wording contradicted its value.
     - minor
     - Both corrected.
     - model/test_model.py
   * - T11
     - hgt_first in the middle of a row and N above 4096 had no stated outcome.
     - minor
     - hgt_first anywhere abandons the strip; N above 4096 is a source error.
     - stated only
   * - T12
     - The reset length assumed running partner clocks, while tap_tck is often stopped.
     - minor
     - Every partner copy of a reset asserts asynchronously; only its release waits for a running clock.
     - ``test=resets``
   * - T13
     - An enabled camera held in reset made every strip start wait the full prime limit.
     - minor
     - A camera whose crossing is in reset or not live reports win_ahead, so the start does not wait for it.
     - ``test=resets``
   * - C1
     - Flat hold at the fast corner read +0.037 ns on the top's fused outputs, where the top alone read +0.108 ns. The top's registers arrived 75 ps before the partitions' at the fast corner, since the tree was balanced at the slow corner with a fixed allowance and the partition's latency from the flow's extraction.
     - moderate
     - The top's tree is balanced at the fast corner against the partition's latency on sign-off's extraction, and the routed trunk is measured again before the GDS, so that a stale allowance stops the build. Flat hold is now +0.086 ns.
     - ``trunk.stamp`` and ``make test-trunk-balance``, flat timing in ``make signoff`` (run 07)
   * - C2
     - The kit's extra DRC rules had never run to the end on either level, so a rule outside the main decks could stand broken.
     - moderate
     - Run alone with a longer patience, and on the top with two jobs at once. The partition is clean in all 862 rules. The top passes sign-off's ``drc`` with them, the latch-up rules included; the one marker in its report lies inside a partition's black box.
     - ``make drc-extra-cam`` (runs 07, 17), ``make drc-extra-top SIGNOFF_JOBS=2`` (run 21)
   * - C3
     - The reliability sign-off (current density 0.811 of the derated limit at the top) rested on the claim that the workload is the peak, while its camera images were smoothed.
     - moderate
     - Unsmoothed noise was measured and drew 0.35% (partition) and 0.33% (top) more, so the workload now takes it. The plan says how the workload is made.
     - ``make power-noise-cam``, ``make power-noise-top`` (run 07)
   * - C4
     - On the new workload the top's worst current density read 0.753 where run 06 read 0.811, although the current at the old worst point rose by 8%. The figure follows how the drop solver splits the wire at a pin.
     - minor
     - None in the check. Both figures stand in the run record, and the README gives the higher one as the worst seen.
     - ``make current-density-top`` (run 07)
   * - C5
     - Chip integration had only the partition's LEF and Liberty, and no netlist, SPEF or SDC of either level.
     - moderate
     - ``make views`` writes every view of both levels from the signed-off databases and reads them back in fresh sessions. doc/integration.rst says how to place and connect the block.
     - ``make views``, ``make test-views`` (release run)
   * - C6
     - The IR and EM figures existed only as check verdicts, without places, layers or tap currents.
     - minor
     - ``make ir-em-report`` tabulates them from sign-off's ir output and the project's checks.
     - ``make ir-em-report`` (release run)
   * - C7
     - Eight mutants survived the latest mutant runs of the two levels.
     - minor
     - Two get tests that now catch them. The other six are shown equivalent in tb/README.rst.
     - ``signoff run --only mutants`` at both levels (release run)
   * - C8
     - Neither level was filled. Every metal but TopMetal2 was below the kit's global density minimum (down to 14.7% on the partition's Metal2, 0% on its TopMetal2), Activ was at 30.1% against 35%, and fill drawn later by the chip would sit over wiring that was timed without it.
     - major
     - Each level is filled in the flow: metal fill in the routed database, decap cells in the rows' gaps for Activ, and Activ filler in the GDS outside the rows. The partition fills TopMetal2 only between the top's straps and obstructs it lane by lane in its LEF. Both sign-off configurations run the kit's density deck. Sign-off's extraction does not see fill, so its effect is bounded with the fill grounded: setup falls from 0.705 to 0.690 ns in the partition and from 0.457 to 0.168 ns at the top, and hold gets no worse. The top's current density check then failed at 1.59 on Metal1 rails in rows of decap cells (C12).
     - ``density = true`` in both sign-offs, ``make fill-bound`` (run 08)
   * - C9
     - The top's latch-up rules (extra DRC parts with LU.c and LU.c1) had never finished.
     - moderate
     - Run again at the start of a session beside at most one other job. On the unfilled release 1.0 top five of six parts ended clean, the one of 194 rules after 4.46 hours, and the part with LU.c and LU.c1 had not ended after 4.7 hours (run 08). On the filled layouts every part ended without a marker at both levels, the latch-up part in 12 minutes at each (run 09).
     - ``make drc-extra-cam``, ``make drc-extra-top`` (runs 08 and 09)
   * - C10
     - The partition's Liberty, which the top's sign-off reads, came from the flow's nominal extraction with the platform's via resistances. It read clock to output up to 0.32 ns early at the slow corner, and the top through it read up to 0.40 ns more slack than flat timing at the partitions' scan and BIST outputs.
     - major
     - Every Liberty view is written from sign-off's extraction of its corner, with its via resistances and capacitance scale, one corner a session. A new check compares the top's timing through the Liberty with flat timing at the partition pins, within 0.30 ns (setup) and 0.10 ns (hold); the release layouts read 0.288 and 0.098 ns.
     - ``make boundary-timing``, ``make test-boundary-timing`` (run 08)
   * - C11
     - No constraints covered scan capture, so with ``test_mode`` high and ``scan_en`` low the open clock gates and bypassed reset synchronizers gave paths that no mode timed.
     - moderate
     - A ``capture`` mode at both levels, every clock at 40 ns, with the clocks pulsed one domain at a time as the plan now states, so crossings keep their bound. Setup and hold pass at both corners, flat too.
     - ``capture`` in both sign-offs and in ``make flat-timing`` (run 08)
   * - C12
     - The top's current density check failed at 1.59 of the derated limit on 0.135 um Metal1 rail pieces beside decap pins, 0.35 mA each, while the rows half a micron away read under 0.02 mA and the cells' voltages along the rail fell 2 uV per um, where that current would drop 107 uV per um. The drop solver joins each cell's pin to the grid nodes under it by 1 mOhm links that its current file leaves out, which bridge a rail along a row of abutted cells.
     - moderate
     - The check finds rows that carry more than their nodes pass on, judges the rails' layer on a line model of each rail (stacks at the solver's voltages, the rail's own resistance, each cell's power at its pin), and fails on such a row off the rails. The top reads 0.569 and the partition 0.265; the rails' own rise, which the solver's drop leaves out, is at most 0.81 mV.
     - ``make current-density-cam``, ``make current-density-top``, ``make test-power-checks`` (run 09)
   * - A1
     - A pending commit is copied with a strip's first fed pixel when it reaches the partition one cycle before that pixel. A row term loaded with ``m[i][3]`` from the active set at that pixel takes the old constant while the x and row terms then step with the new set, so every pixel of the strip is off by the difference of the two constants, and nothing flags it.
     - serious
     - The first pixel's loads, like every step and the span select, take the sets in force after that edge (the shadow set when the copy happens with the pixel). A formal proof leaves configuration writes and commits free in every cycle and compares with release 1.1's coefficient registers at p2.
     - ``make formal`` and ``make formal-faults`` (the row term loaded from the old active set fails the proof)
   * - A2
     - No run of the locked testbench has a commit that lands one core cycle before a first fed pixel, since every commit in its runs is copied while the partition is idle, so a wrong load of A1 passes all its runs.
     - moderate
     - The testbench stays locked. The case is covered by the proof of A1 and by a unit test of the partition's datapath outside the locked files, with that commit and span boundaries at ``COEF_SETS`` = 3, checked against the model.
     - ``make test-datapath``, ``make test-datapath-fault`` (its three planted faults fail it, the top's surviving sign-off mutant of the coefficient copy among them)
   * - A3
     - A change was to be kept only if synthesis and placement showed fewer cells at no worse slack than release 1.1. The tree, hold, tie and antenna repair add about 5,800 cells a partition after placement, and a slack bar of release 1.1's +0.705 ns rejects changes that still close.
     - moderate
     - A change is judged on its unit's synthesized cells and on placed slack at the slow corner against the period, within about 5%, and the set on the routed count.
     - run 10's table of changes
   * - A4
     - Narrowing pipeline registers to the bits read later saves nothing: release 1.1's projection already keeps only those bits, and the normal's delay line of 14 stages of 29 bits is its chain's narrowest point.
     - minor
     - Registers are cut only where the measured breakdown shows flops that hold no more information than fewer would. The BIST collars' write words, 32 or 16 registers holding two values, are the case found.
     - run 10's breakdown
   * - A5
     - The plan froze the new outlines at the end of the job, while the requirements put the outline into the limits at RTL freeze.
     - moderate
     - The 2.0 RTL is frozen first, the first full pass measures the outlines, and they join the locked limits as die area goals before closure.
     - run 11, the locked limits of release 2.0, and the closure run on them (run 13)
   * - A6
     - The top joined the four partitions' ``bist_quiesce_ack`` in one gate. Flat timing takes the four inputs as switching together and cuts 0.098 ns off that gate's delay at the fast corner, which the partition's Liberty view cannot see, so the check of that view against flat timing read 0.121 ns of hold difference against its 0.10 ns tolerance.
     - minor
     - Each acknowledge is registered at the top beside its partition's pin before the AND, so the acknowledge counts one core cycle later (a change after RTL freeze 2.0, commit 705f8aa).
     - ``make boundary-timing`` (run 13) and the locked testbench
   * - E1
     - The sweep removes release 2.0's gates of every replaced cone (the weight clamps, the read data's bits 9:0, the error decode of 0x018 and the IDCODE's capture bit), and the plan's exceptions named none of them. Sign-off's frozen check of placement then fails on every removed start cell.
     - serious
     - The sweep writes the names of the cells it removes, and they are listed as exceptions with their reason. The list is committed with its generator, and the targets bound the cells removed by the sweep's count.
     - the frozen check of ``make signoff-eco``, run with the list and once without it, where it must fail
   * - E2
     - A new flop joined to a clock leaf loads it, so every flop on that leaf is clocked a few ps later. Hold paths into those flops and setup paths out of them lose slack on nets that a repair of the touched nets alone never looks at.
     - serious
     - The leaf is chosen by its sinks' hold slack. After the clock join the whole top is timed with sign-off's extraction, and the routed repair takes every failing path.
     - the timing checks of ``make signoff-eco`` in every mode and corner and the flat timing script on the ECO's top, with the ten worst hold paths of the changed leaves in the run record
   * - E3
     - A bound of twice the patch's synthesized cells could be read two ways, and the copied cones alone can reach twice the RTL difference before any buffer is added.
     - minor
     - The bound on added cells counts the copied cones and the new registers, which are known before the ECO runs.
     - the ECO's goals in ``make signoff-eco``
   * - E4
     - The neighbours that legalization and repair move cannot be named before the first ECO run, and the plan held every unchanged cell in place, which contradicts them.
     - moderate
     - A bound on moved cells is set beforehand, and each moved cell is listed after the run.
     - the frozen check and the ``cells_moved`` goal of ``make signoff-eco``
   * - E5
     - Cones traced only from registers miss an output port that an address decode drives with no register between, so its old logic would stay.
     - moderate
     - Output ports whose function changed are part of the netlist change, as registers are.
     - the equivalence check of ``make signoff-eco`` against the synthesis of the patched RTL
   * - E6
     - The plan claimed that every output equals release 2.0's at the reset value. That is false for the IDCODE and for an access to 0x018, and the ``ID`` register is the same on both dies.
     - moderate
     - The claim is narrowed to the fused outputs and the other registers, and the plan and the interface say that software tells the dies apart by reading ``W_FLOOR``.
     - the patched testbench's IDCODE check (``test=bist``) and its ``ID`` and ``W_FLOOR`` checks after power-up and reset (``test=resets``)
   * - E7
     - A floor of 1023 over a flat board only tests the path where every weight becomes 0, and a compare off by one at the floor passes it.
     - moderate
     - A case with a floor in the middle of the weights, which some valid weights equal exactly.
     - the patched testbench against the model on floor/tie (floor 876, which 34 valid samples equal exactly) in ``test=edges``
   * - E8
     - Running the partition's checks again on the patched copy would push CI past its time.
     - minor
     - The partition's RTL does not change, so CI adds only the ECO's bench, coverage and mutants of the top.
     - CI's time in the run record
   * - E9
     - During an incremental route the router also moves neighbouring wires and the clock trunk, which a bound on the copied nets alone does not allow for, and a moved trunk piece can come back at the default width.
     - moderate
     - The bound on rerouted nets leaves room for them, the trunk's tapered pieces are widened again, and the trunk-width check runs again.
     - the trunk-width check on the ECO's top
   * - D1
     - After a finished BIST run both of the core side's START detectors hold 1. A TAP reset alone clears them asynchronously to the core clock, and a core edge between the two clears gives ``start`` 1: the controller, which is on the core reset only, enters DRAIN, ``hgt_ready`` falls inside a row and the strip is abandoned. ABORT's detectors are built the same way.
     - serious
     - The core side takes the TAP reset in step with the core clock (Jonquil-OVF specification, Resets), and the request synchronizer has a third stage, so the in-step reset lands before the cleared toggle reaches the compare.
     - ``make test-rdc`` (``tap_reset``, ``tap_late``) and its faults ``rdc_step_async`` and ``rdc_tap_two_stages``
   * - D2
     - An APB reset alone clears the core side's request detectors asynchronously while the register file's job, on the core reset only, samples them. An edge between the clears runs the last access again, and one that also meets the held request being cleared writes another register with another value.
     - serious
     - The core side takes the APB reset in step, the request synchronizer has a third stage, and the held request has no reset, so the core side reads it whole.
     - ``make test-rdc`` (``apb_reset``, ``apb_late``) and its faults ``rdc_regs_core_link`` and ``rdc_req_two_stages``
   * - D3
     - A core reset during an APB access clears the APB side's acknowledge detectors asynchronously, and an APB edge between the clears ends the access with ``pready``, no PSLVERR and the read data of a core side being reset.
     - serious
     - The APB side takes the core reset in step, the acknowledge synchronizer has a third stage, and the response has no reset. An access then ends with the core's answer or with PSLVERR and data 0.
     - ``make test-rdc`` (``core_reset``, ``core_late``, ``core_late_live``) and its faults ``rdc_regs_apb_link`` and ``rdc_ack_two_stages``. The third stage is shown where the in-step reset and ``core_live`` both resolve one edge late (tests/rdc/README.rst, Limits).
   * - D4
     - A camera reset alone clears the banks' write address and data asynchronously to ``cam_X_clk``. Reaching the pins 0.38 to 0.74 ns after an edge that writes, it keeps A_MEN at 1 but moves address and data inside their hold time, and the bank writes 0 to word 0, a row of the current window.
     - serious
     - Address and data are cleared in step with ``cam_X_clk``, two edges after the write enables, so a reset near an edge can only drop a write, to a row not yet complete.
     - ``make test-rdc`` (``cam_ingest``) and its fault ``rdc_ingest_bank_reset``
   * - D5
     - ``row_ok`` and ``row_head`` are on the core reset but load from ``tracking`` and ``head``, which the camera's crossing reset clears. A core edge inside that clear's skew gives ``row_ok`` 1 with a partly cleared ``row_head``, and the pixel reads other rows as valid.
     - serious
     - The core side of the camera crossing takes the camera reset and the BIST quiesce in step. The live report sent to the camera keeps a copy cleared at once.
     - ``make test-rdc`` (``cam_window``) and its fault ``rdc_window_cross_reset``
   * - D6
     - A core reset alone clears the TAP's START and ABORT toggles asynchronously to ``tap_tck``.
     - none
     - No register of ``tap_tck`` outside that reset reads the toggles: only their own update does, and the core side's synchronizer, which the core reset clears too. They stay cleared at once by either pin, because ``tap_tck`` is often stopped and a toggle left at 1 would start a run after the core reset.
     - sign-off's crossings check (structure only); no test
   * - D7
     - The BIST status (``DONE``, ``RUNNING``, ``FAIL``) crosses to ``tap_tck`` as levels, each through two flops, and a core reset clears it asynchronously. A capture in the ``tap_tck`` cycle of a core reset can read old and cleared bits mixed.
     - minor
     - Nothing on ``tap_tck`` acts on the status, and a core reset clears the result anyway. The integration notes' BIST procedure says to read the result before any reset.
     - no test
