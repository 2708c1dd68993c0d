08: fill, views on sign-off's extraction, capture, and release 1.1
==================================================================

Release 1.0 left four things to the chip team: no fill, the top's latch-up
rules never finished, Liberty views from the flow's nominal extraction, and
no constraints for scan capture. This run closes what it can of them and
ends in the release run of commit 44bcfec, whose Liberty check was run
again at 7fe73a7 after a path fault. The RTL is that of commit
72e3411, the testbench and the locked limits are unchanged, and so are the
outlines.

Fill
----

The kit's density deck, run on the GDS of release 1.0 (density.drc, as
sign-off runs it), failed at both levels::

  ovf_cam  Activ 30.13%  Metal1 24.73%  Metal2 14.66%  Metal3 18.47%  Metal4 16.27%
           Metal5 15.40%  TopMetal1 9.92%  TopMetal2 0.00%
           M2Fil.h 6 windows, least 9.66%; M4Fil.h 6 windows, least 9.23%
  ovf_top  Activ 28.94%  Metal1 23.41%  Metal2 13.01%  Metal3 16.80%  Metal4 14.25%
           Metal5 14.22%  TopMetal1 11.03%  TopMetal2 30.18%
           M4Fil.h 47 windows, least 3.23%; M2Fil.h 49 windows, least 4.58%

The platform's fill configuration (tiles of 5 x 2 um, 1.2 um apart and
1.0 um from metal) added 13% on Metal2 of the partition and 0.15% on
Metal1, which leaves Metal2 and Metal3 below 35%. The metal fill
(flow/scripts/metal_fill.tcl) therefore uses the kit's own limits: tiles of
5 x 2 um down to 1 x 1 um, 0.42 um from metal (MFil.c) and 0.6 um apart,
1.2 um on Metal5, which the partition's grid already fills to 15%. It is
drawn into the routed database, so the DEF that sign-off reads holds it.
The top lays a TopMetal2 strap over each of the partition's TopMetal1
supply pins, so the partition fills TopMetal2 only in the lanes between
them and its LEF obstructs TopMetal2 lane by lane, where the abstract
writer had obstructed the whole layer once the fill was in.

Activ was the harder layer. The kit's fill cells hold dummy poly, and Activ
filler must keep 1.1 um from poly and 1.0 um from N-well, so none fits in a
row: outside the rows the partition took 2.5% and would have reached 32.6%.
Decap cells are half Activ, so the repair after routing now places
``sg13g2_decap_8`` and ``sg13g2_decap_4`` before the fill cells and routes
once more over them. Activ filler (tiles of 3.4 um, then strips of 5 x
1 um) goes into the GDS alone, in the open ground outside the rows and
macros (flow/scripts/activ_fill.py), since the database has no Activ layer.

Two faults showed up on the way, each fixed in the flow:

* The partition's DRC with the density rules found 9,984 markers of
  TM2Fil.a1 (TopMetal2 filler wider than 10 um): the lane tiles were
  10.011 um tall, from rounding the rows down. Rows are now rounded up.
* The top's routing check found 6 shorts, ``VDD to the obstruction of
  u_cam_e on TopMetal2 at 1201.475 1333.860 um`` and five like it: the
  channels' 20 um TopMetal2 straps reach 11 um into the partitions' east
  and west edges, where the partition had filled its outer lanes. Those
  lanes now keep 11 um plus 3 um clear.

Sign-off's density deck after fill, from the release run's reports:

.. list-table:: Density in percent, global (least window below 25%), from the kit's density deck
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - ovf_cam before
     - ovf_top before
     - ovf_cam after
     - ovf_top after
   * - Activ
     - 30.13
     - 28.94
     - 41.43
     - 41.19
   * - GatPoly
     - 19.13
     - 18.88
     - 26.14
     - 26.29
   * - Metal1
     - 24.73 (21.89)
     - 23.41 (19.22)
     - 39.83
     - 39.45
   * - Metal2
     - 14.66 (9.66)
     - 13.01 (4.58)
     - 42.13
     - 41.71
   * - Metal3
     - 18.47 (13.51)
     - 16.80 (6.97)
     - 41.39
     - 40.44
   * - Metal4
     - 16.27 (9.23)
     - 14.25 (3.23)
     - 47.86
     - 47.20
   * - Metal5
     - 15.40 (13.09)
     - 14.22 (8.35)
     - 49.18
     - 46.25
   * - TopMetal1
     - 9.92
     - 11.03
     - 48.69
     - 48.03
   * - TopMetal2
     - 0.00
     - 30.18
     - 37.57
     - 61.68

No window of 800 um is below 25% or above 75% on any metal, nor outside
25% to 65% on Activ, at either level. Main DRC and LVS stay clean.

Sign-off's extraction and the fill
----------------------------------

Sign-off extracts the DEF with OpenRCX. The partition's DEF with its FILLS
section (471,334 shapes) and the same DEF without it gave SPEFs that differ
only in their date line, so sign-off's timing, power and drop are those of
the layout without fill. ``make fill-bound`` bounds the fill once: every
fill shape is drawn as metal of a grounded net, the level is extracted with
sign-off's rules, cut resistances and capacitance scale, and timed in func
mode. Without fill the same sessions give sign-off's slack at every
endpoint.

.. list-table:: Fill bound, release run, func mode
   :header-rows: 1

   * - level
     - fill shapes
     - setup at slow, without / with grounded fill (ns)
     - hold at fast, without / with (ns)
     - clock-net capacitance
   * - ovf_cam
     - 471,091
     - 0.705 / 0.690
     - 0.094 / 0.105
     - +18.9%
   * - ovf_top
     - 426,250
     - 0.457 / 0.168
     - 0.094 / 0.095
     - +20.9%

Hold gets no worse. The top's worst path, a read of the register file
(``op_addr`` to ``resp_data[8]``), loses 0.289 ns of its 0.457 ns. On the
layout of the development run before it (setup 0.527 ns) the same bound
read 0.471 ns, so the margin follows which path is worst. The plan states
the bound and the margin against it.

The top's latch-up rules
------------------------

``make drc-extra-top`` was started on the release 1.0 layout (its own
clean checkout) at the start of the session, beside at most one other
job. It held the GDS to the database in 25 minutes, and its main decks and
four of its six extra parts (LU.a, LU.d, LU.d1 and one of 93 rules) had
ended without a marker by 18:12::

  Rule LU.a: 0 error(s)    Rule LU.d: 0 error(s)    Rule LU.d1: 0 error(s)
  Number of DRC errors for maximum rule set: 0

The part of 194 rules, which had not ended after 4.5 hours in run 07, ended
after 16,046 s (4.46 hours) with no marker. The part that holds LU.c and
LU.c1, started at 17:22, had not ended when the session closed, more than
4.7 hours later. On one core it scans every abutted tie of the flat top. The
run is on the layout before fill. The filled top adds decap cells in the
rows, whose Activ and ties these rules read, so it covers the filled top
only as far as the two layouts share, and the filled top was not run.

The partition's extra rules were not run again on the filled GDS: the
release run took the one job that may run beside the top's, and the
80-minute run did not fit after it. They passed on the unfilled partition
in run 07.

Liberty views on sign-off's extraction
--------------------------------------

Sign-off extracts once with the kit's nominal rules, with its own cut
resistances (20 ohm a cut up to Via4, where the platform has 2), and
scales the capacitance through the SPEF's unit: 1.12 at the slow corner,
1 at typical, 0.88 at the fast one. The partition's abstract, the top's
hand-off Liberty and the clock-latency stage now extract that way, one
corner a session, through one script (flow/scripts/signoff_extraction.tcl).
The flow's extraction with these settings came within 6.2% of sign-off's
own SPEF on total capacitance of the 200 largest nets and 3.6% on their
resistance, and the Liberty built from it within 44 ps of one built from
sign-off's SPEF.

The partition's boundary timing on the final layout, nominal extraction
against sign-off's (scripts/compare_liberty.py; worst register of each
group, at a clock slew of 0.04 ns, an input slew of 0.5 ns and a load of
0.1 pF), nominal / sign-off in ns with the difference in ps::

  group   corner  pins  setup                  hold                 clock to output, late  clock to output, early
  resets  slow    2     2.686 / 2.708 (+22)    no arc               no arc                 no arc
  cam     slow    69    3.359 / 3.450 (+91)    0.045 / 0.067 (+22)  2.022 / 2.127 (+105)   1.889 / 1.986 (+97)
  pix     slow    42    0.088 / 0.049 (-39)    0.558 / 0.622 (+64)  no arc                 no arc
  win     slow    4     no arc                 no arc               2.707 / 2.923 (+217)   1.769 / 1.895 (+126)
  smp     slow    18    no arc                 no arc               2.049 / 2.175 (+125)   1.835 / 1.938 (+103)
  cfg     slow    75    -0.004 / -0.070 (-66)  0.401 / 0.467 (+66)  2.239 / 2.354 (+115)   1.947 / 2.033 (+86)
  bist    slow    21    -0.059 / -0.133 (-74)  0.558 / 0.653 (+95)  3.431 / 3.755 (+324)   2.040 / 2.131 (+92)
  scan    slow    14    2.309 / 2.321 (+12)    0.545 / 0.615 (+71)  3.382 / 3.674 (+292)   1.951 / 2.065 (+114)
  resets  fast    2     1.106 / 1.092 (-14)    no arc               no arc                 no arc
  cam     fast    69    1.382 / 1.323 (-59)    0.034 / 0.051 (+18)  0.853 / 0.849 (-4)     0.797 / 0.796 (-0)
  pix     fast    42    0.003 / -0.067 (-70)   0.241 / 0.280 (+39)  no arc                 no arc
  win     fast    4     no arc                 no arc               1.176 / 1.224 (+48)    0.785 / 0.835 (+50)
  smp     fast    18    no arc                 no arc               0.880 / 0.923 (+43)    0.792 / 0.836 (+45)
  cfg     fast    75    -0.029 / -0.062 (-33)  0.183 / 0.228 (+46)  0.957 / 0.977 (+20)    0.841 / 0.872 (+30)
  bist    fast    21    -0.055 / -0.085 (-30)  0.252 / 0.299 (+48)  1.474 / 1.515 (+41)    0.879 / 0.910 (+31)
  scan    fast    14    0.964 / 0.924 (-40)    0.237 / 0.275 (+38)  1.441 / 1.472 (+30)    0.841 / 0.880 (+39)
  clock tree paths, nominal / signoff
  slow cam_clk max_clock_tree_path: 0.630 / 0.679 ns (+49 ps)
  slow cam_clk min_clock_tree_path: 0.534 / 0.604 ns (+70 ps)
  slow core_clk max_clock_tree_path: 1.154 / 1.263 ns (+109 ps)
  slow core_clk min_clock_tree_path: 0.944 / 1.029 ns (+85 ps)
  fast cam_clk max_clock_tree_path: 0.292 / 0.330 ns (+38 ps)
  fast cam_clk min_clock_tree_path: 0.263 / 0.279 ns (+17 ps)
  fast core_clk max_clock_tree_path: 0.528 / 0.589 ns (+61 ps)
  fast core_clk min_clock_tree_path: 0.434 / 0.464 ns (+30 ps)

Clock to output is later by up to 0.32 ns at the slow corner (BIST and
scan outputs), as the via resistance comes in, and the partition's core
clock tree by 0.11 ns. With the partition's latency now scaled by corner,
the routed trunk's check stopped the build: ``TRUNK_SIGNOFF_ALLOWANCE =
0.080 ns is stale ... moved by 0.036 ns``. With 0.036 ns it moved by
0.027 ns, 9 ps from the allowance and within the check's tolerance of
0.02 ns.

The new check ``make boundary-timing`` compares the top through the
partition's Liberty with flat timing at the partition pins. On the layout
before fill, with the nominal views, it failed at seven groups, the worst
+0.40 ns (scan outputs), all optimistic. In the release run it first failed
on its own paths (``[ERROR ORD-0001] build/ovf_cam/abstract/ovf_cam.lef
does not exist``: the sessions run in folders of their own). With absolute
paths (commit 7fe73a7), on the release layouts and views::

  BOUNDARY_TIMING PASS: 92 groups compared, liberty against flat within 0.288 ns for setup
  at slow_1p08V_125C (tolerance 0.3) and 0.098 ns for hold at fast_1p32V_m40C (tolerance 0.1)

  check group   dir    worst diff  instance   liberty     flat
  setup scan    output     -0.288  u_cam_w     -0.488   -0.200
  setup cam     output     -0.252  u_cam_n      3.179    3.431
  setup bist    output     +0.149  u_cam_n      3.732    3.583
  hold  bist    output     +0.098  u_cam_s      1.026    0.927

(slack with the budgets' reference register taken out, so a negative
figure is no violation). The filled layout sits closer to both tolerances
than the layout before fill did (0.242 and 0.079 ns there). The largest
setup differences are now pessimistic ones on the partitions' outputs.

Capture
-------

The ``capture`` mode (``test_mode`` 1, ``scan_en`` 0, every clock at
40 ns) is new at both levels, with the shift budgets. The tester pulses one
domain at a time, so crossings keep their bound. Its reset crossings needed
an entry of their own (scheme other), since with the synchronizers bypassed
the reset's first stage feeds more than one flop. Release run:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - ovf_cam
     - 18.743
     - 19.355
     - 0.319
     - 0.094
   * - ovf_top
     - 18.017
     - 19.053
     - 0.327
     - 0.094
   * - flat
     - 8.873
     - 9.402
     - 0.279
     - 0.078

Setup in capture equals shift, both at 40 ns and bound by the budgets, and
hold equals func, since hold within a clock does not follow the period.

Release 1.1
-----------

``make release THREADS=4 SIGNOFF_JOBS=6`` from a clean checkout of commit
44bcfec, beside the top's extra DRC run. Both sign-offs passed with the
release bars and the density deck: the partition in 1,684 s and the top in
3,928 s, whose DRC with the density rules took 68 minutes of it. The
sign-off steps ended after 6,475 s with two of the project's own checks
failed, so ``make release`` stopped there::

  signoff: failed: current-density-top boundary-timing

The Liberty check's fault was its own paths (above). It passed once fixed.
``make views`` (73 s, 44 files), ``make ir-em-report`` (152 s) and ``make
fill-bound`` for both levels were then run in the same checkout and passed.

The top's current density fails at 1.59 of its limit, 75 items over, every
one on a Metal1 pin finger of an ``sg13g2_decap_8`` in the rows under the
TopMetal2 taps at the north and south edges::

  CURRENT_DENSITY FAIL: 75 items over the limit, worst 1.59 times it (VSS Metal1
  (3964.51, 2331.86)-(3964.72, 2333.05), 0.2335 mA in 0.30 um (pin of
  FILLER_611_8219 (sg13g2_decap_8)), VSS.current.csv:591523)

The drop solver's currents there show the cause. The via stack from
TopMetal1 lands on the Metal1 rail at the tap and carries 0.364 mA into it;
0.234 mA leaves westward through one 0.30 um piece that the decap's pin
shares with the rail, and 0.130 mA eastward::

  Metal1,3964.7150,2333.0550,Metal2,3964.7400,2332.2600,3.638e-04
  Metal1,3964.5050,2331.8550,Metal1,3964.7150,2333.0550,2.335e-04
  Metal1,3964.7150,2333.0550,Metal1,3964.7550,2332.6450,1.302e-04

On the rail's full width of 0.44 um that current would still read 1.10 of
the limit, so this is crowding in the rail beside the taps' stacks rather
than the check's split alone. The fix is more stacks into the rails near
the taps, or wider rails there; neither is in the flow yet. The partition's
worst point also moved onto a decap's pin (0.438, from 0.274). The item
stands in signoff/pending.

.. list-table:: Release 1.1 against release 1.0 (run 07)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - ovf_cam: setup, hold (ns)
     - +0.705, +0.094
     - +0.705, +0.094
   * - ovf_cam: power (mW), static drop VDD / VSS
     - 37.55, 0.06% / 0.04%
     - 37.61, 0.12% / 0.04%
   * - ovf_top: setup, hold (ns)
     - +0.243, +0.086
     - +0.457, +0.094
   * - ovf_top: power (mW), static drop VDD / VSS
     - 181.54, 0.48% / 0.68%
     - 181.49, 0.48% / 0.66%
   * - modes signed off
     - func, shift, mbist
     - func, shift, mbist, capture
   * - density deck
     - not run
     - passes at both levels
   * - flat timing: setup, hold (ns)
     - +0.173, +0.086
     - +0.297, +0.078
   * - core-clock insertion, skew (ns, slow)
     - 2.700, 0.423
     - 2.565, 0.316
   * - current density (partition, top)
     - 0.274, 0.753
     - 0.438, 1.59 (fails)
   * - summed static drop VDD / VSS (mV)
     - 8.1 / 10.8
     - 8.9 / 10.5
   * - boundary timing, Liberty against flat
     - not checked
     - within 0.288 (setup) and 0.098 ns (hold)
   * - fill bound, setup with grounded fill (ns)
     - not checked
     - 0.690 (partition), 0.168 (top)
   * - scan, reset X-check, netlist BIST
     - pass
     - pass
   * - partition utilization, widest channel
     - 52.41%, 29.76 um
     - 52.41%, 29.76 um
   * - mutants, coverage (partition / top)
     - 27 and 28 of 30; 100/99.5%, 98.7/98.4%
     - the same

Not run: the partition's extra DRC rules on the filled GDS, the current
density and drop with fill counted (sign-off does not see it), and the
typical corner and the modes other than func in the fill bound and the
Liberty check.
