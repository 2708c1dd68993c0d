13: closure of release 2.0 on the locked outlines
=================================================

Release 2.0's outlines are now die area goals in the locked limits (at most
2,051,600 um2 for the partition and 9,798,900 um2 for the top). This run
takes the one RTL change after freeze 2.0, fixes the traced causes of the
cells that the layout adds, and signs both levels off with the release
bars. Both levels were built in a new build folder from commit 8a5bcf2
(``make gds-top THREADS=8``, 279 s) and rebuilt from the routed repair on
at commit fee00cd, whose stages before it gave identical results. The
layouts were then judged in this order: the figures recorded with
``--record`` on every check that gives one, the partition's whole sign-off
with the release bars, the top's power with the partitions' runs, the own
checks, and the kit's extra DRC rules at both levels. The top's whole
sign-off with the release bars is the release run's (run 14), from a clean
checkout of the commit that records these figures.

The acknowledge's register
--------------------------

Run 11's check of the partition's Liberty view against flat timing read
0.121 ns of hold difference on three partitions' ``bist_quiesce_ack``
against the plan's 0.10 ns. ``report_dcalc`` on the top's and4 that joined
the four acknowledges showed the cause: flat, the timer takes the four
inputs as switching together and cuts 0.098 ns off the gate's falling delay
(0.049 against 0.142 ns), which it does not do for inputs that come from a
Liberty model. Commit 705f8aa registers each acknowledge at the top before
the AND, and the flow places each of the four registers beside its
partition's pin (flow/scripts/partition_pins.tcl, 20 to 36 um from the
pins, against 87 to 2,313 um where the placer had put them). On a layout
of that RTL with sign-off's extraction the check reads:

======================  ==============  ==============
group, worst            run 11          705f8aa
======================  ==============  ==============
hold, at the fast       0.121 ns (FAIL  0.052 ns (PASS)
corner                  against 0.10)
setup, at the slow      0.288 ns        0.284 ns
corner
======================  ==============  ==============

The locked testbench passes on the new RTL unchanged, and sign-off's bench,
coverage and mutant checks pass at both levels (``make ci MUTANTS=1``,
every step passed). The formal proof passes (``make formal``, 40 tasks in
170 s), and the datapath unit test passes and fails on each of its three
planted faults.

Cells that the layout adds
--------------------------

The top's added cells had been traced to three causes, and each was fixed
at its cause and judged at placement and global route against a rebuild of
705f8aa (cell counts by name prefix on each stage's database):

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - cause
     - fix tried
     - result
   * - 298 rebuffers at the floorplan, chasing a 28 ns miss on the core
       reset net (2,565 loads) before it is buffered
     - the reset nets' drivers cut from timing for the floorplan's repair
       alone, so that it finds no violation
     - 43 to 93 cells fewer at placement, 68 to 77 more at global route,
       because the repair after the tree then has fewer buffers to take
       out; dropped
   * - 162 rebuffers after the tree, rebuilding the scan-enable tree for
       two endpoints at the partitions' ``scan_en`` pins
     - a held branch from the port to the four pins
     - the miss goes, and with it the rebuild's net saving of 37 to 176
       cells; 11 cells more at global route; dropped
   * - 140 fanout buffers at global route on nets of 7 and 8 loads that
       meet every limit
     - the repair on the global routes sees only nets within the repair
       margins of a limit or past the fanout limit; a net that the
       partition diodes would take past 8 loads gets a buffer at its
       farthest partition pin
     - 144, 172 and 148 cells fewer on three saved tree databases, with
       setup, hold, slew and capacitance met; kept
       (flow/scripts/global_route_repair.tcl)

The diodes are not the cause of the third: without them the repair still
added 145 buffers, and only two nets pass 8 loads with them.

In the partition, 532 hold cells stood after the tree, 434 of them on the
banks' inputs (161 on port A from the camera clock, 118 on the BIST write
pins, 75 on port B, 80 on the BIST read pins). The banks' clock pins were
not late: they arrived within 0.03 ns of the registers that drive them. The
banks' hold window (0.38 ns on A_DIN, 0.235 ns on B_ADDR at the fast
corner, plus 0.05 ns of uncertainty and the 0.1 ns margin) is what a
register beside the bank misses. flow/scripts/bank_taps.tcl now feeds each
bank's A_CLK, and B_CLK with B_BIST_CLK and A_BIST_CLK, from higher up the
tree through a buffer of its own, until the pins lead the mean register by
0.12 ns at the fast corner. A lead of 0.20 ns gave more hold cells, and a
tap at the root more wire than the levels saved.

The camera link's wires down the partition's east side are the odd bank
pair's port-A writes (64 data, 9 address and 2 enables). Their registers
share the link register with the even pair's, and the bank column blocks
every routing layer, so the placer puts both sets in channel A. A region
for each pair's write registers emptied the channels of other logic and
global route failed (GRT-0116); placing the odd pair's registers by query
in channel B overflowed at the channels' ends (1,359 and 2,354 tracks).
Both were dropped.

================  ==========  ==========  ==========  ==========
partition         cells       hold cells  setup       hold
================  ==========  ==========  ==========  ==========
run 12            24,345      810         +0.786 ns   +0.106 ns
run 13            23,901      555         +0.901 ns   +0.114 ns
================  ==========  ==========  ==========  ==========

The top's setup at sign-off
---------------------------

The first sign-off reading of the rebuilt top failed setup at the slow
corner by 0.387 ns on four endpoints of the register read path
(``u_regs.u_regs_core.op_addr[2]`` to ``resp_data[8]``), where the routed
repair's own extraction had read +0.213 ns::

    6   111.2942    0.4116    0.5985    5.5467 v _20819_/Y (sg13g2_nor2_2)
    1   237.4583    0.7594    0.6794    7.7513 ^ load_slew1845/X (sg13g2_buf_2)
    1    96.4658    1.7519    1.7474   10.8563 v _21145_/Y (sg13g2_nand4_1)
                                        -0.3872   slack (VIOLATED)

Sign-off reads the slow corner with 1.12 times the nominal wire
capacitance, and the path drives 400 um wires from a nand4_1 and a buf_2.
The routed repair of the top now prices wire capacitance in the same way
(tools/layout.mk); it saw that path at -0.475 ns and kept one round at
+0.065 ns. The rebuilt top then read setup +0.325 ns and hold +0.089 ns in
sign-off's slack check. That round added 90 cells, 78 of them hold cells.

================  ==========  ==========  ==========
top               cells       hold cells  sign-off setup / hold
================  ==========  ==========  ==========
run 12            25,663      589         +0.147 / +0.108 ns
run 13, first     25,711      683         -0.387 / not judged
run 13            25,801      761         +0.325 / +0.089 ns
================  ==========  ==========  ==========

Sign-off
--------

``make release`` with ``RECORD=1`` stopped at once: sign-off refuses
``--record`` together with ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own"). The figures were
therefore recorded first with ``signoff run --only
lock,design,bench,size,placement,routing,power,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--record`` at each level, and the release run compared with them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - partition
     - top
   * - ``signoff run --release`` (eight jobs)
     - SIGNOFF PASS, 30 checks, 1,694 s; setup +0.901 ns, hold +0.114 ns,
       31.7 mW, drop 0.090% (VDD)
     - in run 14
   * - ``signoff run --only ... --record`` (15 checks)
     - PASS
     - PASS: setup +0.325 ns, hold +0.089 ns, 158.1 mW for the die (with
       ``levels``)
   * - the kit's extra DRC rules on the filled GDS (``make drc-extra-cam``
       and ``make drc-extra-top``, latch-up rules LU.c and LU.c1 included)
     - PASS, no marker, 2,077 s
     - PASS, no marker, 3,262 s (the partition a black box, checked in its
       own run)
   * - flat timing, every mode and corner
     - 
     - PASS: setup +0.173 ns, hold +0.061 ns
   * - core-clock insertion and skew, flat
     - 
     - PASS: at most 2.833 ns and 0.660 ns (the banks' clock pins lead by
       design; flops alone 2.503 to 2.833 ns), B_BIST_CLK within 0.2 ps of
       B_CLK
   * - Liberty against flat
     - 
     - PASS: 0.216 ns at setup (tolerance 0.30), 0.055 ns at hold (0.10)
   * - scan shift with its planted fault, four-state reset check, netlist
       BIST with its planted fault
     - PASS
     - PASS: FAIL 0x00000, planted fault 0x00400
   * - utilization, channels, trunk width
     - PASS: 52.55%
     - PASS: channels 29.76 um, trunk at least 0.400 um

The partition's extra rules passed once before on the GDS that the top's
routed-repair change wrote again (1,680 s). The runs on the final GDS
stopped when the disk filled up beside the first start of run 14, and were
run again after old build folders had been removed. Run 13's sign-off runs of the top stop short of the release
bars: the top's whole ``signoff run --release`` is run 14's, on the same
layouts.
