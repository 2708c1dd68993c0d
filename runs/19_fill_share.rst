19: the top's repair priced for grounded fill, and the recording run
===================================================================

In runs 17 and 18 the top's fill bound failed. With every metal fill shape
grounded, setup at the slow corner went from +0.189 to -0.144 ns on the
register read path from ``u_regs.u_regs_core.op_addr[6]`` to
``resp_data[13]``. The path was already slow without fill (7.8 ns of data
path in 8.68 ns), built of weak stages with long slews: an
``sg13g2_buf_1`` driving 222 fF (1.40 ns slew) and an ``sg13g2_nand4_1``
driving 72 fF (1.31 ns). Grounded fill added 3% to the first net and 12% to
the second, and each stage's delay grew with its load and input slew, so
the path lost 0.365 ns over 16 stages. Other weak-driver paths into
``u_weight.dot`` lost up to 0.31 ns.

The routed repair kept a fill share of 0.012 at the top, which puts 12% on
the capacitance of wires near the target. That matches sign-off's
slow-corner wire capacitance (1.12 times nominal) and leaves nothing for the
fill itself. The repair's log read it so::

    [INFO RCX-0918] With 12 % on capacitance for fill: setup slack -0.206, ...
    [INFO RCX-0911] Round 1 kept: setup slack 0.110, total 0.000, hold slack 0.110, ...

Fix
---

The top's repair now keeps a fill share of 0.025, so wires near the target
are priced at 25% more capacitance, about 1.12 times 1.12 (commit
220e3d6). Two layouts of the top were made from the same RTL and judged by
the fill bound alone:

=====================================  ===========  ===========  ============
repair setting                         setup        setup with   cells added
                                       without      grounded     to the top
                                       fill (ns)    fill (ns)
=====================================  ===========  ===========  ============
fill share 0.012 (runs 17 and 18)      +0.189       -0.144       
fill share 0.025                       +0.418       +0.235       29
fill share 0.012, setup margin 0.35    +0.544       +0.525       about 1,900
=====================================  ===========  ===========  ============

The first change costs 29 cells; the setup margin inserted 1,913 buffers
for a margin that the bound does not ask for, so the fill share was kept.
Hold with grounded fill is +0.087 ns (+0.071 without). The partition's
layout is unchanged, byte for byte.

The same commit range adds two tests. ``core_late_live`` (tests/rdc) shows
the acknowledge synchronizer's third stage: with the stage taken out, the
read ends with PSLVERR 0 and data 0 at 191 of 800 phases. The testbench
patch gains a BIST run started while camera n is primed for the next
strip, after which n must be out of sync for that strip; it fails on
sign-off's surviving mutant that takes the BIST quiesce out of the camera
crossing's reset, and the top's mutant check now catches 28 of 30.

Recording run
-------------

``make signoff RECORD=1 THREADS=8 SIGNOFF_JOBS=8`` in the working tree, on
the layouts of commit c90677d; the record is commit 47d69a2.

=========================================  ==========================  ==========================
check                                      partition                   top
=========================================  ==========================  ==========================
``signoff run --record``                   SIGNOFF PASS, 29 checks,    SIGNOFF PASS, 30 checks,
                                           909 s                       3,093 s
setup (slow) / hold (fast)                 +0.781 / +0.109 ns          +0.418 / +0.071 ns
power at the workload                      31.3 mW                     156.8 mW for the die
mutants caught, all / control              27 of 30 / 19 of 20         28 of 30 / 16 of 20
scan shift, with its planted fault         6 chains of 290 to 639      29 chains of 96 to 746
                                           flops                       flops
four-state reset check, netlist BIST                                   every control output known
                                                                       in 461 core cycles; FAIL
                                                                       0x00000, planted fault
                                                                       0x00400
flat timing, insertion and skew                                        +0.169 / +0.053 ns, 2.714
                                                                       and 0.583 ns
Liberty against flat                                                   0.244 ns setup, 0.061 ns
                                                                       hold
current density at 1.25 times the          0.281 of the limit          0.546 of the limit
workload (line model)
summed drop at 1.25 times the workload                                 7.450 mV VDD, 8.595 mV VSS
fill bound, setup / hold with grounded     +0.555 / +0.112 ns (run     +0.235 / +0.087 ns, PASS
fill                                       17's layout), PASS
=========================================  ==========================  ==========================

The top has 26,117 cells (fill and decap aside), the die 123,481. Trunk
width, partition utilization (52.75%) and channel width (29.76 um) passed.

::

    FILL_BOUND PASS: with grounded fill, setup slack 0.2351 ns at the slow corner and hold slack 0.0869 ns at the fast corner
    SIGNOFF PASS ovf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules on the top
------------------------------------

``make drc-extra-top`` ran alone on this GDS with sign-off's default job
count, and gave no verdict. The machine ran out of memory twice within ten
minutes of the deck's start, and two of its KLayout processes were killed
(11.7 and 17.7 GB resident); four more held 5 to 15 GB each. The parts that
finished (the density and well checks and three of the six extra-rule
scripts, with the latch-up rules LU.a, LU.c and LU.c1) found no marker. The run was stopped after 1 h 57 min, with one extra-rule
script and the tiled main rules still going, to free the machine for this
recording run. The first start stopped at once, since the target did not
build the bench source that sign-off reads; it now does. The top's extra
rules stay open: they need fewer jobs at once (``SIGNOFF_JOBS``) and more
time alone than this run had.
