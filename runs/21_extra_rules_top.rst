21: the kit's extra DRC rules on the top, two jobs at once
=========================================================

``make drc-extra-top SIGNOFF_JOBS=2`` ran alone on the machine, in the
build folder of run 19, at commit 4e7d111 (documents only since the
layouts of commit c90677d). It turns ``extra_rules`` on in a copy of the
top's configuration and runs sign-off's ``drc`` group alone with two jobs.
The top's filled GDS it read differs from release run 20's only in the
timestamps of its library and cell records (363 records; every other
record of the 11,415,322 is equal), and the partition's likewise.

Sign-off wrote the checked layout in 13 minutes and then ran two KLayout
processes at a time:

=================================  ==================  ====================
deck part                          time (s)            markers in its report
=================================  ==================  ====================
density                            1,978               0
wells (tables nwell, nbulay)       256                 0
main rules, front end (tiled)      309                 0
main rules, back end (tiled)       348                 0
extra rules, one flat script,      4,307               1 (M4.d), inside a
one thread                                             partition
=================================  ==================  ====================

The largest process was the extra-rule script, which its log puts at
5.26 GB at its end; at the three times it was read during the run, the
machine held 6 to 9 GB. The whole run took 5,126 s; release 2.0's top took
3,262 s (run 13).

::

    PASS  drc          3 of 3 items passed, 5126 s
            note: black boxes, not checked inside: ovf_cam (passed in /var/cache/jonquil/dev23/signoff/full_cam/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
    Rule M4.d: 1 error(s)
    Number of DRC errors for maximum rule set: 1

The ``deck`` item reads "ran 862 KLayout rules, density", and
``drc_violations`` is 0. Of the latch-up rules, LU.b is in the main rules'
front-end report and LU.a, LU.c, LU.c1, LU.d and LU.d1 in the extra-rule
report, none with a marker.

The one marker
--------------

The extra-rule report holds one M4.d marker (minimum Metal4 area), the box
(1550.30, 273.275) to (1550.50, 273.565) um, 0.058 um2. It lies inside
``u_cam_e`` (placed at 1122.24, 272.16), 1.1 um above the partition's south
edge. In the GDS that sign-off was given, the box is the Metal4 landing of a
``VIA_Via3_XY`` of the partition's own cell, and it overlaps the
partition's Metal4 wire from (1550.30, 273.32) to (1550.50, 474.28), so the
merged shape is 0.2 by 201 um. In sign-off's checked layout of the top
the partition is a black box, of which only shapes near its edge remain:
the landing is there, the wire is not, and the landing alone is under the
minimum area. Sign-off does not count markers inside a black box, and
judges the partition in its own run; the kit's extra rules on the
partition's filled GDS found no marker (run 17), on the same partition
layout (run 19 left it unchanged, byte for byte).

Result
------

The kit's extra DRC rules, the latch-up rules included, pass on release
2.2's top as sign-off counts them: 0 markers, with the partitions and line
buffers as black boxes. Together with run 17's partition run, every level
of release 2.2 has a verdict on them. The extra rules on the top need a
whole run alone with ``SIGNOFF_JOBS=2``: with sign-off's default job count
the same deck ran out of memory (run 19).

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit f47c0a9, with an empty ``HOME`` and
an empty build folder, passed all 19 of its steps.
