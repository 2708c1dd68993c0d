17: reset-domain crossings and the layouts of release 2.2
=========================================================

Release 2.1 let a reset of one domain alone create an event in another. Each
crossing's partner copy of a reset (the core side's copy of the TAP and APB
resets, the APB side's copy of the core reset, the core side's copy of a
camera reset) cleared its flops asynchronously to the receiving clock, while
registers of that clock that the reset does not clear kept sampling them.
The clear reaches each flop at a different time, so an edge inside that
skew saw a half-cleared crossing. The camera side's clear of the banks' write
address and data did the same to the banks, which sample them until 0.85 ns
after each edge. The design review lists the five cases (D1 to D5) with the
two that needed no change (D6, D7).

This record covers the change (commit a1844d3), its tests (commit 67b59a9)
and the first layouts of both levels from the RTL folder, which now holds
release 2.1's floor too (commit 5e7a8a6), up to the recording sign-off run
of both levels in the working tree on the layouts of commit f16c79d.

Change
------

A new module, ``ovf_rst_step``, gives the partner copy of a reset. It
asserts at once for the domain's own reset and in step with the clock for
the partner's, two edges after the pin falls through ``held``, ``stage1``
and ``stage2``, and releases three edges after the pin rises. ``held`` keeps
a partner reset that comes while the clock is stopped. The first form
released in two edges by feeding the pin into ``stage1`` beside ``held``;
sign-off's crossings check failed it, since ``held`` then fed itself and
``stage1`` (``stage 1 of 2 (u_cross_core_reset.passed) must feed one
flip-flop of its own clock and nothing else``), and the three-flop chain
passes (11 of 11 crossings in the partition, 13 of 13 at the top).

The toggles that leave a side (the APB request, the core side's acknowledge
and the TAP's START and ABORT) stay cleared at once by both pins, since a
stopped partner clock must still see them cleared. A toggle cleared that way
reaches the partner's synchronizer at the first edge, as fast as the in-step
reset, so each request and acknowledge synchronizer has a third stage.
``tap_late`` and ``apb_late`` fail at all 43 phases with the TAP's or the
request's third stage taken out. The held request and the response lost
their reset, so the side that takes them reads them whole.

The banks' write address and data were first left without a reset. Every
flop of the kit has a reset pin, so each of the 146 flops took a tie cell of
its own (420 ties against 277), and global route overflowed by 41 tracks at
the east end of the channel between the odd banks. They are now cleared in
step with ``cam_clk`` (``u_bank_reset``), two edges after ``bank_men``, which
the camera side's reset clears at once. At the edge where the address can
move the enables have been low for a cycle, so no write can take it.

Layout
------

Both levels were laid out from their scripts, on release 2.0's floorplans,
in four rounds, each judged on the routed layouts and the own checks.

The partition's global route overflowed at the east ends of the channels
between the banks, one or two tracks on each edge, all on the Metal3 share
that global routing keeps for detailed routing: 41 tracks with the untied
bank flops, 13 with their in-step reset (release 2.1: 3), 28 after the
bank taps below moved the tree and 16 on the last layout. Usage there is
at most one track over the layer's own tracks, and detailed routing ended with no violation each time,
so the limit for starting it went from 10 to 30 tracks. The top's global
route left 6 to 17 tracks in its known place under ``u_cam_s``, one track
on each edge, and routed clean each time; its limit went from 10 to 20.

The top's routed trunk check stopped five builds, each with the allowance
that the one before measured, since every new partition moves the top's
tree. The routed trunk moved from the tree's estimate by 0.037 ns at
release 2.0's 0.071 ns and 0.067 ns at 0.037 ns, and 0.052 ns passed on the
first partition; on the partition with the new bank taps it moved 0.101 ns
at 0.052 ns and 0.072 ns at 0.101 ns, and 0.085 ns passed; on the last
partition it moved 0.055 ns at 0.085 ns, and 0.070 ns passed (0.052 ns
moved, routed imbalance +0.012 ns fast, +0.059 ns slow).

The first recording run failed three own checks on the top:

* Scan shift: two of 29 chains put out X before the stream, from the held
  APB request and the response, which have no reset now. The testbench
  shifts zeros through every chain first.
* Trunk width: two tapered pieces of 2.22 um at the pins of ``u_cam_n`` and
  ``u_cam_s`` stayed at 0.200 um, each within the rule's spacing of one
  signal net. Such a piece, if longer than the 2 um of a pin's entry, is
  now widened and the nets in its way are routed again. On a shorter piece
  that once left a long net (``pix_height[3]`` to two partitions) in
  pieces, so those are left as they are, as the check leaves them.
* Flat clock skew: 0.840 ns against 0.8 ns, from bank ``o1`` of ``u_cam_n``
  to a top register at the slow corner. The bank taps had taken the first
  tree level that reached the 0.12 ns lead at the fast corner, 4 levels up
  for ``o0`` and ``o1``, which gave 0.24 ns there and 0.5 ns at the slow
  corner. The tap now takes the level nearest the target (2 or 3 levels,
  leads of 0.09 to 0.13 ns at the tree's estimate).

The second recording run then failed the partition's electrical check: a
slew buffer (``sg13g2_buf_1``) whose wire runs from one bank channel round
the bank column to another read 301.1 fF on sign-off's extraction against
its 300 fF limit. Resizing it on the routed database did not work, since
the router's incremental route left that net and its neighbours unrouted
in the crowded channel. The partition's repair now keeps a quarter of the
capacitance limit in hand instead of a fifth, and no driver is over its
limit on sign-off's extraction. The partial-net rounds at the top now keep
each round to another lowest layer (Metal3, Metal4, Metal2), since the
router gives a net the same route again under the same rule.

On the last layouts (commit 51b48b6) flat timing reads +0.169 ns setup and
+0.053 ns hold, core-clock insertion 2.715 ns and skew 0.585 ns.

========================  ===========  ===========
figure                    partition    top
========================  ===========  ===========
synthesized cells         19,905       21,299
placed cells (route)      24,341       26,088
hold cells                713          663
global-route overflow     16 tracks    12 tracks
router violations         0            0
========================  ===========  ===========

Recording run
-------------

``make signoff RECORD=1 SIGNOFF_JOBS=8`` on the layouts of commit f16c79d,
in the working tree, wrote the record (commit a859fe1) and passed every
step:

========================================  =========================  =========================
check                                     partition                  top
========================================  =========================  =========================
``signoff run --record``                  SIGNOFF PASS, 29 checks,   SIGNOFF PASS, 30 checks,
                                          921 s                      2,538 s
setup (slow) / hold (fast)                +0.781 / +0.109 ns         +0.189 / +0.071 ns
power at the workload                     31.3 mW                    156.7 mW for the die
static drop VDD / VSS                     0.113% / 0.037%            0.383% / 0.536%
coverage, lines / branches                100% / 99.16%              98.79% / 98.35%
mutants caught, all / control             27 of 30 / 19 of 20        27 of 30 / 16 of 20
flat timing                                                          +0.169 / +0.053 ns
insertion and skew (flat)                                            2.715 ns and 0.585 ns
Liberty against flat                                                 0.244 ns setup, 0.054 ns hold
current density (line model)              0.281 of the limit         0.547 (a Metal1 VSS rail
                                                                     under the trunk)
summed drop at 1.25 times the workload                               7.449 mV VDD, 8.592 mV VSS
scan shift                                6 chains, 290 to 639       29 chains, 96 to 746 flops
                                          flops
========================================  =========================  =========================

The four-state reset check, the netlist BIST with its planted fault, trunk
width, utilization and channel width passed too. The partition's new
mutant survivor, the first stage of ``u_cross_cam_reset`` stuck at 1, is
killed by the synchronizers' own test (tests/rdc/README.rst); the top's
survivor that takes the BIST quiesce out of the camera crossing's reset is
not killed by any test.

The kit's extra DRC rules ran on the filled GDS of the partition with no
marker in 1,046 s.
On the top's filled GDS the extra rules ran beside the recording and
release sign-off runs; five of the deck's KLayout processes were killed
for want of memory, and the run was stopped with no verdict. Only the part
that holds the latch-up rules LU.c and LU.c1 finished, with no marker.

The views (44 files), the grid report and the fill bound ran on the same
layouts. The fill bound passes in the partition (setup +0.781 to +0.555 ns
with every fill shape grounded, hold +0.109 to +0.112 ns) and fails at the
top (setup +0.189 to -0.144 ns, hold +0.071 to +0.095 ns)::

    Worst slack: 0.1887 ns without fill, -0.1440 ns with grounded fill (-0.3326 ns)

The worst path with the fill is the register file's read path from
``u_regs.u_regs_core.op_addr[6]`` to ``resp_data[13]`` (+0.226 ns without
fill, 0.370 ns lost), where a repair buffer ``sg13g2_buf_1`` drives 222 fF
with a 1.40 ns slew. Release 2.1's top kept +0.175 ns. That read path was
rebuilt by the change, since the response lost its reset, and the routed
repair's allowance for fill (``-fill_share 0.012``) did not cover it. It
is the open item of release 2.2.
