16: the release run of release 2.1
==================================

Release 2.1 was built and signed off with one ``make release THREADS=8
SIGNOFF_JOBS=8`` from a clean checkout of commit 43d00ae, with an empty
build folder, in 7,671 s. It built release 2.0's partition and top from
their scripts, applied the patches and the ECO to release 2.0's routed top,
ran the partition's and the ECO top's ``signoff run --release`` with the
kit's density rules, every own check on the ECO's top and its final
netlist, the hand-off views with their read-back, the grid report at 1.25
times the workload and the fill bound of both levels. In a checkout
outside the project's working tree sign-off reads the lock as N/A, since
the locked files are not beside it; run 15's runs in the working tree
passed it.

The rebuilt release 2.0 top's final DEF is identical to run 14's, and the
ECO's final DEF to the working tree's of run 15 (both compared byte for byte), whose GDS
the kit's extra DRC rules ran on.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - partition
     - ECO's top
   * - ``signoff run --release`` with the density deck
     - SIGNOFF PASS, 29 checks, 1,230 s
     - SIGNOFF PASS, 31 checks (frozen, equiv, levels and goals among
       them), 4,400 s (drc 3,974 s)
   * - setup (slow) / hold (fast)
     - +0.901 / +0.114 ns
     - +0.286 / +0.108 ns
   * - power at the workload
     - 31.7 mW
     - 158.3 mW for the die
   * - static drop VDD / VSS
     - 0.090% / 0.045%
     - 0.386% / 0.538%
   * - placed cells, fill and decap aside
     - 23,901
     - 26,254
   * - the ECO's goals
     - 
     - 754 cells added (at most 1,214), 306 removed (the sweep's 306), 12
       moved (at most 50), 2,149 nets rerouted (at most 2,748), 46 resized
   * - coverage, lines / branches
     - 100% / 99.56%
     - 99.02% / 98.63%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 29 of 30 (1 more proved equivalent) / 17 of 20
   * - flat timing, every mode and corner
     - 
     - PASS: setup +0.173 ns, hold +0.080 ns
   * - core-clock insertion and skew (flat)
     - 
     - PASS: at most 2.904 ns and 0.725 ns with the banks' clock pins, which lead by design; B_BIST_CLK within 0.2 ps of B_CLK
   * - Liberty against flat
     - 
     - PASS: 0.216 ns at setup, 0.055 ns at hold
   * - current density at 1.25 times the workload
     - PASS: 0.414 of the derated limit (a Metal1 VDD rail, line model)
     - PASS: 0.339 (a Metal1 VSS rail under the trunk, line model)
   * - summed drop at 1.25 times the workload
     - 
     - PASS: VDD 7.137 mV, VSS 8.751 mV of 24 mV
   * - scan shift, with its planted fault
     - PASS: 6 chains of 287 to 638 flops
     - PASS: 29 chains of 92 to 747 flops
   * - four-state reset check (patched RTL and final netlists), netlist
       BIST with its planted fault
     - 
     - PASS: every control output known in 461 core cycles; FAIL 0x00000,
       planted fault 0x00400
   * - unit tests on the patched RTL (datapath, BIST controller)
     - 
     - PASS: 5,762 pixels at each coefficient-set count; full runs of 10,333
       cycles and 5 aborts
   * - utilization, channels, trunk width
     - PASS: 52.55%
     - PASS: 29.76 um; trunk at least 0.400 um
   * - fill bound (fill grounded)
     - PASS: setup +0.674 ns, hold +0.119 ns
     - PASS: setup +0.175 ns, hold +0.102 ns
   * - hand-off views
     - 
     - 44 files in build/eco/views/MANIFEST.txt, each read back

Sign-off's report of the ECO's top, its last lines::

    PASS  equiv        6 of 6 items passed, 138 s
    PASS  frozen       7 of 7 items passed, 273 s
    PASS  drc          3 of 3 items passed, 3974 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ovf_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    FLAT_TIMING PASS: setup WNS +0.173 ns at func slow_1p08V_125C, hold WNS +0.080 ns at func fast_1p32V_m40C in 12 sessions
    CLOCK_INSERTION PASS: core_clk insertion at most 2.904 ns (limit 5.1 ns) and skew at most 0.725 ns (limit 0.8 ns) at 3 corners, ...
    IR_DROP_SUM PASS: VDD 7.137 mV, VSS 8.751 mV at 1.25 times the workload's power, within 24.0 mV (2% of 1.2 V)

Not run or not closed
---------------------

The kit's extra DRC rules ran on run 15's GDS of the same DEF, not on this
run's. The pending lists are empty.
