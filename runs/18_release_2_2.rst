18: the release run of release 2.2
==================================

A clean checkout of commit f16c79d with an empty build folder
(/var/cache/jonquil/rel22) built both levels with ``make gds-top
THREADS=8`` in 276 s. Both final DEFs are byte for byte those of the
recording run (run 17). The checkout was then brought to commit a859fe1,
which adds only the record in runs/signoff.csv and nothing that a stage
reads, and ran ``make release THREADS=8 SIGNOFF_JOBS=8`` on those layouts.
In a checkout outside the project's working tree sign-off reads the lock
as N/A, since the locked files are not beside it; run 17's runs in the
working tree passed it.

``make release`` ran for 4,037 s and stopped at its last step, the top's
fill bound, which failed (setup -0.144 ns with every fill shape grounded,
as in run 17). Every step before it passed: the partition's and the top's
``signoff run --release`` with the kit's density rules and the record
check against commit a859fe1, every own check, the views with their
read-back and the grid report. The release is therefore not signed off.

Results
-------

========================================  =========================  =========================
check                                     partition                  top
========================================  =========================  =========================
``signoff run --release``                 SIGNOFF PASS, 29 checks,   SIGNOFF PASS, 30 checks
                                          868 s                      (levels among them),
                                                                     2,584 s
setup (slow) / hold (fast)                +0.781 / +0.109 ns         +0.189 / +0.071 ns
power at the workload                     31.3 mW                    156.7 mW for the die
scan shift, with its planted fault        6 chains of 290 to 639     29 chains of 96 to 746
                                          flops                      flops
four-state reset check, netlist BIST                                 every control output known
                                                                     in 461 core cycles; FAIL
                                                                     0x00000, planted fault
                                                                     0x00400
flat timing, insertion and skew                                      +0.169 / +0.053 ns, 2.715
                                                                     and 0.585 ns, B_BIST_CLK
                                                                     within 0.4 ps
Liberty against flat                                                 0.244 ns setup, 0.054 ns
                                                                     hold
current density at 1.25 times the         0.281 of the limit         0.547 of the limit
workload (line model)
summed drop at 1.25 times the workload                               7.449 mV VDD, 8.592 mV VSS
views                                                                44 files, read back
fill bound, setup / hold with grounded    +0.555 / +0.112 ns, PASS   -0.144 / +0.095 ns, FAIL
fill
========================================  =========================  =========================

Trunk width, partition utilization (52.75%) and channel width (29.76 um)
passed as well. The kit's extra DRC rules were not run in this run; run
17 gives the partition's result and the top's missing verdict.

::

    signoff: flat-timing passed in 96 s
    signoff: boundary-timing passed in 17 s
    FILL_BOUND PASS: with grounded fill, setup slack 0.5552 ns at the slow corner and hold slack 0.1116 ns at the fast corner
    FILL_BOUND FAIL: setup slack with grounded fill is -0.1440 ns
    release rc=2 in 4037 s

CI
--

``.ci/run`` in a fresh clone of commit 1c0c776 with an empty HOME passed
all 19 steps of ``make ci MUTANTS=1`` in 614 s, the reset-crossing tests
and their faults among them, with no other run on the machine.
