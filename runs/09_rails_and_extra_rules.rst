09: rail currents, the extra rules on the filled layouts, and the release run
=============================================================================

Run 08 left release 1.1 with two items open: the top's current density
check failed at 1.59 of the derated limit, and the kit's extra DRC rules
had not been run on the filled layouts, the top's latch-up part never to
its end. This run finds the first to be a fault of the check's reading of
the drop solver's currents, runs the extra rules to the end at both levels,
and makes the release run again from commit 5e99e98. The RTL, testbench,
flow, constraints, locked limits and outlines are those of run 08.

The top's current density
-------------------------

All 75 failing items were short Metal1 pieces of VSS and VDD rails in rows
of decap cells, most near the taps at 5W/6. Along the VSS rail at
y = 49.14 um the solver's file gives 0.3457 mA in each 0.135 um piece
beside a ``sg13g2_decap_8`` pin, from x = 3891 to 3962 um, but the rows
half a micron either side of each piece read 0.0009 and 0.0208 mA, and
only one row of the file crosses each of those lines. The cells' voltages
along that stretch fall from 4.288 to 4.142 mV over 74 um, 2 uV per um,
where 0.35 mA in the 0.44 um rail at 0.135 ohm a square would drop
107 uV per um. At the node (3921.555, 49.525) the file's rows are
1.5 uA in and 345.7 uA out.

The solver's own network (``write_pg_spice`` of the top's VSS on sign-off's
layout, with sign-off's resistances and sources; 1,374,524 resistors
against the current file's 830,036 rows) shows why. Each cell's supply pin
is a node of its own, joined by 1 mOhm to every grid node under the pin,
and the current file leaves those links out::

  R1031906 ITermNode_Metal1_3920406_49600 Node_Metal1_3921555_49525 R=1.000000e-03
  R1032236 Node_Metal1_3921555_49525 Node_Metal1_3921690_49525 R=1.506198e-02
  R1032276 Node_Metal1_3921690_49525 ITermNode_Metal1_3921846_48679 R=1.000000e-03

In a row of abutted cells the links bridge the rail from pin to pin, so the
model's rail conducts far better than its Metal1, and it carries the
grid's east-west current where the real rail would carry almost none. The
file's rows on the rail pieces between two linked nodes are real currents
of that model, not of the layout. On the release layouts 28,789 rows of the
top and 17,557 of the partition carry more than twice what each of their
nodes passes on through the file's other rows, all on Metal1; on the other
layers there are none, outside the rows at the sources.

The check (checks/current_density.py) now counts such rows, judges Metal1,
the layer of the rails, on a line model of each rail instead of the rows,
and fails on such a row on any other layer. The line model holds each via
stack at the voltage the solver gives the nearest cell on the rail, takes
the rail's resistance from the solver's sheet resistance and the followpin
width, and lets each cell's power from sign-off's power run enter at its
pin. On the layouts of 44bcfec (run 08), at 1.25 times the workload's
current against 60% of the LEF's limit:

=========  ================================  ===============================================
level      before (solver's rows)            rail model
=========  ================================  ===============================================
partition  0.438                             0.265, VDD rail at y 1338.12 um
top        1.59, 75 items over               0.569, VDD rail at y 332.64 um, x 2252 to 2367 um
=========  ================================  ===============================================

The top's worst stretch lies under the trunk's tap and split buffers
(three ``sg13g2_buf_16`` at W/2, 128 uA together), which feed one VDD rail
between two stacks 114 um apart. Every other layer reads as in run 08 (the
worst, 0.447, is a TopVia1 stack at a VSS tap). The largest rise of a
rail's voltage away from the straight line between its taps is 0.81 mV
(VDD, top) and 0.79 mV (VDD, partition), which the solver's bridged rails
do not show and which its drop figures therefore leave out. Two new faulty
inputs make the check fail (a cell of the partition at 2 mW, over the limit
on the rail model; no power file), and the overloaded-segment case moved
from a Metal1 to a Metal5 row.

The extra DRC rules on the filled layouts
-----------------------------------------

``make drc-extra-cam`` and ``make drc-extra-top`` ran on the filled GDS of
the layouts of 44bcfec, in that clean checkout, from the start of the run
(-j 4 and -j 6), started at 22:23 and 22:29, with the release run beside
them from 22:57. That is more than the one other 4-thread job that the top's
run was to have beside it (load average 10.2 on 15 cores when read at 23:08).

The partition's run passed (drc, 3 of 3 items) in 2,250 s: 862 rules and
the 7 density rules, no marker in any part. The part with LU.c and LU.c1
took 716 s and the 194-rule part 1,366 s.

At the top, the part with LU.c and LU.c1, which had not ended after more than
4.7 hours on the unfilled layout of release 1.0 in run 08, ended in 718 s::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

Every other part ended without a marker too. The whole top run passed
(drc, 3 of 3 items) in 3,760 s: 869 rule categories in the reports, the
7 density rules among them, and no item in any report. The 194-rule part,
4.46 hours on the unfilled layout in run 08, took 2,402 s; the density part
2,192 s. The top's run reads each partition as a black box, which the
partition's run covers::

  PASS  drc          3 of 3 items passed, 3760 s
        note: black boxes, not checked inside: ovf_cam (passed in build/signoff/full_cam/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)

The latch-up part is the same deck and command line as in run 08; only the
layout differs (fill, and decap cells in the rows' gaps). Why the unfilled
layout took so much longer was not looked into.

The release layouts are those that these runs read: the release run of
5e99e98 below built DEFs identical to those of 44bcfec at both levels, and
GDS files that differ only in the dates of their library and cell records
(6,670,827 and 13,012,076 records compared).

Release run
-----------

``make release THREADS=4 SIGNOFF_JOBS=4`` from a clean checkout of commit
5e99e98, in 8,508 s (2 h 22 min), beside the end of the top's extra DRC
run. Every step passed:

=========================  ===============================================================
step                       result
=========================  ===============================================================
signoff-cam                SIGNOFF PASS (--release, density on), 29 checks, 2,808 s
signoff-top                SIGNOFF PASS (--release, density on), 30 checks, 4,140 s
scan, X and BIST           every chain shifts, no control output unknown, BIST passes,
                           the planted fault is caught
layout targets             trunk at least 0.400 um, utilization 52.41%, widest channel
                           29.76 um
current-density-cam        0.265 of the limit (rail model)
current-density-top        0.569 of the limit (rail model)
ir-drop-sum                VDD 8.947 mV, VSS 10.516 mV against 24.0 mV
flat-timing                setup +0.297 ns (func, slow), hold +0.078 ns (func, fast)
boundary-timing            within 0.288 ns (setup, tolerance 0.30) and 0.098 ns (hold,
                           tolerance 0.10)
views                      44 files, each read back in a fresh session
ir-em-report               both reports written
fill-bound                 partition setup 0.690 / hold 0.105 ns, top 0.168 / 0.095 ns
=========================  ===============================================================

Sign-off's figures are those of run 08, as the layouts are: partition setup
+0.705 ns, hold +0.094 ns, 37.6 mW, drop 0.12% (VDD); top setup +0.457 ns,
hold +0.094 ns, 181.5 mW, drop 0.66% (VSS). The record in
runs/signoff.csv (written at 44bcfec) holds.

What stays open
---------------

* Sign-off's drop leaves out the rails' own drop between their stacks (at
  most 0.81 mV on the rail model), and its current file is not usable on
  the rails. The rail model stands in for the rails' current density; it
  takes the stacks' voltages from the solver and is not a solve of the
  whole grid.
* Sign-off's extraction does not see the fill (run 08); the fill bound
  stands.
