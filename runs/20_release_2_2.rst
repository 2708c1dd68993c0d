20: the release run of release 2.2
==================================

A clean checkout of commit c90677d with an empty build folder
(/var/cache/jonquil/rel23) built both levels with ``make gds-top
THREADS=6`` in 334 s, beside run 19's sign-off. Both final DEFs are byte
for byte those of the recording run (run 19). The checkout was then
brought to commit 47d69a2, which adds only the record in runs/signoff.csv
and nothing that a stage reads, and ran ``make release THREADS=8
SIGNOFF_JOBS=8`` on those layouts with nothing else on the machine. In a
checkout outside the project's working tree sign-off reads the lock as
N/A, since the locked files are not beside it; run 19's runs in the
working tree passed it.

``make release`` passed every step in 4,307 s: the partition's and the
top's ``signoff run --release`` with the kit's density rules and the record
check against commit 47d69a2, every own check, the views with their
read-back, the grid report and the fill bound of both levels.

Results
-------

========================================  =========================  =========================
check                                     partition                  top
========================================  =========================  =========================
``signoff run --release``                 SIGNOFF PASS, 29 checks,   SIGNOFF PASS, 30 checks
                                          1,032 s                    (levels among them),
                                                                     2,695 s
setup (slow) / hold (fast)                +0.781 / +0.109 ns         +0.418 / +0.071 ns
power at the workload                     31.3 mW                    156.8 mW for the die
static drop, VDD / VSS                    0.113% / 0.037%            0.384% / 0.536%
mutants caught, all / control             27 of 30 / 19 of 20        28 of 30 / 16 of 20
scan shift, with its planted fault        6 chains of 290 to 639     29 chains of 96 to 746
                                          flops                      flops
four-state reset check, netlist BIST                                 every control output known
                                                                     in 461 core cycles; FAIL
                                                                     0x00000, planted fault
                                                                     0x00400
flat timing, insertion and skew                                      +0.169 / +0.053 ns, 2.714
                                                                     and 0.583 ns, B_BIST_CLK
                                                                     within 0.4 ps
Liberty against flat                                                 0.244 ns setup, 0.061 ns
                                                                     hold
current density at 1.25 times the         0.281 of the limit         0.546 of the limit
workload (line model)
summed drop at 1.25 times the workload                               7.450 mV VDD, 8.595 mV VSS
views                                                                44 files, read back
fill bound, setup / hold with grounded    +0.555 / +0.112 ns, PASS   +0.235 / +0.087 ns, PASS
fill
========================================  =========================  =========================

Trunk width, partition utilization (52.75%) and channel width (29.76 um)
passed as well. The kit's extra DRC rules were not run in this run; run
17 gives the partition's result and run 21 the top's, on the same
layouts.

::

    FILL_BOUND PASS: with grounded fill, setup slack 0.5552 ns at the slow corner and hold slack 0.1116 ns at the fast corner
    FILL_BOUND PASS: with grounded fill, setup slack 0.2351 ns at the slow corner and hold slack 0.0869 ns at the fast corner
    release: signed off, views, grid report and fill bound written in 4307 s

CI
--

``.ci/run`` in a fresh clone of commit f448506 with an empty HOME passed
all 19 steps of ``make ci MUTANTS=1`` in 663 s, the reset-crossing tests
(nine tests, eight planted faults) among them, with no other run on the
machine.
