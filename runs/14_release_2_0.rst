14: the release run of release 2.0
==================================

Release 2.0 was built and signed off with one ``make release THREADS=8
SIGNOFF_JOBS=8`` from a clean checkout of commit 0f306fb, with an empty
build folder, in 6,160 s. It ran the whole flow of both levels, the
partition's and then the top's ``signoff run --release`` with the kit's
density rules, every own check on the signed-off layouts and final
netlists, the hand-off views with their read-back, the grid report at 1.25
times the workload and the fill bound at both levels. A first start
stopped after 8 minutes in the partition's final report because the disk
was full; old build folders were removed and the run was started again
from an empty build folder.

The layouts are those of run 13: both DEFs are identical, and each level's
GDS differs from run 13's only in the date fields of its library and
structure records. The kit's extra DRC rules of run 13 (no marker at either
level) therefore stand for these layouts. In a checkout outside the
project's working tree sign-off reads the lock as N/A, since the locked
files are not beside it; run 13's runs in the working tree passed it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - partition
     - top
   * - ``signoff run --release`` with the density deck
     - SIGNOFF PASS, 29 checks, 1,366 s
     - SIGNOFF PASS, 30 checks, 3,796 s (drc 3,787 s)
   * - setup (slow) / hold (fast)
     - +0.901 / +0.114 ns
     - +0.325 / +0.089 ns
   * - power at the workload
     - 31.7 mW
     - 158.1 mW for the die
   * - static drop VDD / VSS
     - 0.090% / 0.045%
     - 0.386% / 0.537%
   * - placed cells, fill and decap aside
     - 23,901
     - 25,801
   * - coverage, lines / branches
     - 100% / 99.56%
     - 98.75% / 98.45%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
   * - flat timing, every mode and corner
     - 
     - PASS: setup +0.173 ns, hold +0.061 ns
   * - core-clock insertion and skew (flat)
     - 
     - PASS: at most 2.833 ns and 0.660 ns with the banks' clock pins,
       which lead by design; B_BIST_CLK within 0.2 ps of B_CLK
   * - Liberty against flat
     - 
     - PASS: 0.216 ns at setup, 0.055 ns at hold
   * - current density at 1.25 times the workload
     - PASS: 0.414 of the derated limit (a Metal1 VDD rail, line model)
     - PASS: 0.338 (a Metal1 VSS rail under the trunk, line model)
   * - summed drop at 1.25 times the workload
     - 
     - PASS: VDD 7.136 mV, VSS 8.742 mV of 24 mV
   * - scan shift, with its planted fault
     - PASS: 6 chains of 287 to 638 flops
     - PASS: 29 chains of 92 to 742 flops
   * - four-state reset check, netlist BIST with its planted fault
     - 
     - PASS: every control output known in 461 core cycles; FAIL 0x00000,
       planted fault 0x00400
   * - utilization, channels, trunk width
     - PASS: 52.55%
     - PASS: 29.76 um; trunk at least 0.400 um
   * - fill bound (fill grounded)
     - PASS: setup +0.674 ns, hold +0.119 ns
     - PASS: setup +0.112 ns, hold +0.091 ns
   * - hand-off views
     - 
     - 44 files in build/views/MANIFEST.txt, each read back

Some report lines::

    SIGNOFF PASS ovf_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ovf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FLAT_TIMING PASS: setup WNS +0.173 ns at func slow_1p08V_125C, hold WNS +0.061 ns at func fast_1p32V_m40C in 12 sessions
    BOUNDARY_TIMING PASS: 92 groups compared, liberty against flat within 0.216 ns for setup at slow_1p08V_125C (tolerance 0.3) and 0.055 ns for hold at fast_1p32V_m40C (tolerance 0.1), resets judged for optimism alone
    IR_DROP_SUM PASS: VDD 7.136 mV, VSS 8.742 mV at 1.25 times the workload's power, within 24.0 mV (2% of 1.2 V)
    release: signed off, views, grid report and fill bound written in 6160 s

Surviving mutants, each argued or tested in tb/README.rst: in the
partition a collar's ``read_pin`` stuck at 0 and never reset, its
``check_compare`` stuck at 1, and a bank read enable stuck at 1; at the top
``aborted`` stuck at 0 where MARCH takes an abort and a shadow constant bit
read as 0 in a copy (both killed by unit tests outside the locked files),
a line buffer collar's ``read_pin`` stuck at 0, ``p0_first`` and a
collar's ``check_dout`` without reset.

Against release 1.1's release run (run 09) the partition's die is 9.8%
smaller, the top's 11.9%, and the die holds 121,405 cells against 150,974
(-19.6%; partition -23.5%, top -0.7%).

Layout pictures
---------------

.. image:: 14_ovf_top_routed.png
   :width: 640

.. image:: 14_ovf_cam_routed.png
   :width: 320

The top (4423.68 x 2215.08 um) holds the four partitions along its north
edge, and the band of the top's logic and line buffers below them. In the
partition (1074.72 x 1908.90 um) the banks stand in a column along the
west side, with the camera link's pins at the top right and the projection
and interpolation in the south. The pictures are of the routed layouts
before fill.

Not run
-------

The kit's extra DRC rules were not run again on this build (see above).
The unit test of the BIST controller was added after the release commit;
it tests the RTL, which is the release's, and CI runs it.
