15: the functional ECO of release 2.1
======================================

Release 2.1 adds ``W_FLOOR`` and IDCODE version 1 to release 2.0's routed
top as an ECO (Jonquil-OVF specification, Release 2.1). This record covers
the ECO's first runs in the working tree, up to the recording run of its
sign-off configuration on the layout of commit 91d8aa4, whose frozen list
the next commit corrected. The partition and release 2.0's top were rebuilt from their
scripts in the same build folder first: the top's final DEF and routed
database are identical to run 14's, and so is the partition's DEF.

Netlist change
--------------

The patched top synthesizes to 21,080 cells against release 2.0's 20,972.
Of 10,628 endpoints matched by name, 62 changed: the 40 weight registers,
the read data's bits 9:0 and its error flag, bit 28 of the TAP's shift
register (the IDCODE's version bit) and the 10 new registers of
``W_FLOOR``. No output port changed. Their cones hold 597 cells over 309
source nets. With 20 random rounds the read data and the error flag
changed in no round, and the proof found all eleven; with 400 rounds the
rounds find every change and the proof finds none more.

Layout
------

The first layout copied the cones, placed each new cell at the mean of its
pins and repaired only on the routed wires. Setup read -3.6 ns at the
read data, a copy of release 2.0's read mux in minimum cells with wires of
0.1 to 0.25 pF between them, and the routed repair, which sizes cells
rather than buffering a routed net, ended at -1.46 ns. Three changes
followed, each measured on the routed wires before the next:

=====================================================  ==========  ========================
change                                                 setup (ns)  cells added
=====================================================  ==========  ========================
cones at their pins' mean, routed repair only          -1.46       621
placer spreads the new cells, others fixed             -1.97 [1]_  743
slew repair, then setup of new paths alone on placed   +0.081      802
wires, every old cell and net held (margin 0.3 ns)
=====================================================  ==========  ========================

.. [1] before the routed repair

Sign-off then read +0.007 ns at setup on that layout, at the read data's
bit 1. Its last gates sat in the channel between ``u_cam_e`` and
``u_cam_s``, up to 560 um from where the placer had put them: partition
pins in the channels pulled the targets up into the channels' rows, and
legalization moved the cells out of them again (``DPL-9537 ... eco_18447
by 562.6 um``). The ECO now moves targets above the band down to it and
blocks the channels while it places. With the placed-wire margin at 0.3 ns
the routed repair then found old read-data bits 0.22 ns short, since the
copied decode loads the old decode's nets too, and buffered 978 nets
across the band (1,071 start cells moved). At 0.6 ns it sized a few cells,
buffered two nets and added 13 hold cells, and that is the layout kept.

The sweep removed 306 cells: release 2.0's weight clamps, read mux bits
9:0, the decode of 0x018 and the IDCODE bit, with their hold cells and
diodes. The clock joins found no leaf with room within 150 um, so the ten
registers sit on three new leaf buffers (8, 1 and 1 sinks), copies of the
nearest leaves' drivers under parents with room. Their reset pins joined
reset nets at 6 to 8 loads. The scan stitch put them ahead of
``view_z[62]``, ``view_z[63]``, ``dot[12]``, ``dot[13]`` and ``view_x[4]``,
so chains 24 to 27 grew by 10 flops.

Sign-off and the ECO's targets
------------------------------

The recording run (``--record``, without the checks that take longest)
passed every check it ran but frozen, whose list still named a diode that
legalization had moved by 0.48 um. Sign-off counts a removed diode but not
a moved one, so the generator now leaves moved diodes out, and frozen
passes (``PASS frozen 7 of 7``).

================================  ============  ==============
figure                            bound         measured
================================  ============  ==============
cells added                       1,214         754
cells removed                     306 (sweep)   306
cells moved                       50            12
nets rerouted                     2,748         2,149
cells resized                     none          46
================================  ============  ==============

==========================  =============  ==============
figure                      release 2.0    ECO (this run)
==========================  =============  ==============
setup (slow)                +0.325 ns      +0.286 ns
hold (fast)                 +0.089 ns      +0.108 ns
power, die                  158.1 mW       158.3 mW
placed cells, top           25,801         26,254
hold cells                  761            774
==========================  =============  ==============

Without the sweep's names in its list, frozen fails as it must::

    FAIL  frozen       6 of 7 items passed, 58 s
            fail placement: 306 changes: _18267_ (removed), _18271_ (removed), ...

A first full sign-off on the layout with the read mux in the channels
passed all but four checks: frozen (resized cells listed that had not
moved), lvs and levels (the partition's GDS had been rebuilt with new
dates since its last sign-off, whose run of this build then passed with 30
checks), and record (no rows yet). The equivalence check proved the routed
netlist against the patched synthesis in 141 s.

Clock leaves
------------

The registers on the six changed clock nets and below them (114 on 19
nets, ``make eco-clock-leaves``), on sign-off's extraction. The worst hold
paths into them at the fast corner::

    u_normal.normal_z_pipe[117]$_DFF_PP0_/D    1.229    1.369    0.140 (MET)
    u_normal.normal_z_pipe[120]$_DFF_PP0_/D    1.228    1.382    0.153 (MET)
    u_normal.normal_y_pipe[63]$_DFF_PP0_/D     1.241    1.395    0.154 (MET)
    u_normal.normal_z_pipe[122]$_DFF_PP0_/D    1.228    1.384    0.156 (MET)
    u_normal.normal_x_pipe[137]$_DFF_PP0_/D    1.230    1.388    0.158 (MET)
    u_normal.normal_y_pipe[23]$_DFF_PP0_/D     1.227    1.388    0.161 (MET)
    u_normal.normal_z_pipe[109]$_DFF_PP0_/D    1.226    1.391    0.165 (MET)
    u_normal.normal_z_pipe[125]$_DFF_PP0_/D    1.227    1.399    0.172 (MET)
    u_normal.normal_y_pipe[53]$_DFF_PP0_/D     1.224    1.397    0.173 (MET)
    u_normal.normal_y_pipe[93]$_DFF_PP0_/D     1.241    1.417    0.176 (MET)

and the worst setup out of them at the slow corner is +0.082 ns, into
``u_weight.dot[41]``. This report sets every clock propagated on its own
extraction and reads setup about 0.2 ns below sign-off's.

Tests of the ECO's own scripts
------------------------------

``make test-eco-scripts``: a nor2 put in for one nand2 of unchanged logic
in the patched netlist made the netlist change take in 40 more endpoints
(``hgt_ready`` and ``u_input.active`` among them) with the gate in the
cones; a final DEF missing one start cell that the sweep did not remove
stops the frozen table's generator; and a frozen table without one swept
cell fails its check.

The kit's extra DRC rules
-------------------------

``make drc-extra-eco SIGNOFF_JOBS=4`` on this build's filled GDS of the
ECO's top, the latch-up rules included, found no marker::

    PASS  drc          3 of 3 items passed, 3578 s

CI
--

A local CI run (``.ci/run`` in a fresh clone of commit 43d00ae with an
empty HOME) passed every step in 2,216 s, with two threads and three jobs a
sign-off run while the release run took eight cores beside it. Its
``signoff-ci-eco`` step took 667 s there, against 705 s for the top's
``signoff-ci-top``, so on an idle machine CI should grow by about what the
top's step takes; CI at release 2.0 passed in 749 s. The CI time on its own
machine was not measured here.

Not run here
------------

The own checks on the signed-off layout and the views ran in the release
run (run 16).
