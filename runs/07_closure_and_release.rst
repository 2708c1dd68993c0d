07: closure and release 1.0
===========================

This run closes what run 06 left open at the clock boundary, measures the
workload and the kit's extra DRC rules, and ends in the release run of
commit 5fff47b. The RTL is that of commit 72e3411 throughout, and the
partition's layout is that of run 06.

Flat hold and the top's tree
----------------------------

Flat timing of run 06 read hold +0.037 ns at the fast corner, on the top's
fused outputs, where the top alone read +0.108 ns. The port budgets count
from the mean arrival of the core clock at all registers, which flat is a
partition register, since 15,704 of the 18,693 flops sit in the partitions.
The top's registers arrived early against them::

  corner  top registers  partition registers  top less partitions
  slow         2.321 ns             2.351 ns             -0.030 ns
  fast         1.069 ns             1.144 ns             -0.075 ns

Two things made that. The tree was balanced at the slow corner only, and
its delay cells scale more from fast to slow than the partitions' trees
do. The partition's latency, taken from the flow's extraction, was 48 ps
(slow) and 59 ps (fast) below what sign-off's extraction gives, because
sign-off sets each cut layer's resistance first (20 ohm a cut up to Via4).
The fixed 0.13 ns allowance had covered that at the slow corner alone.

The top's tree is now balanced at the fast corner, against the partition's
latency on sign-off's extraction (a new partition stage), and the routed
top is measured again on sign-off's extraction before its GDS is written.
The allowance is what the estimate of the tree moves by once routed and
extracted. A stale value stops the build. It did so twice on the way, which
is how the value was found::

  TRUNK_BALANCE FAIL: TRUNK_SIGNOFF_ALLOWANCE = 0.030 ns is stale: ... moved by 0.097 ns ...
  TRUNK_BALANCE FAIL: TRUNK_SIGNOFF_ALLOWANCE = 0.097 ns is stale: ... moved by 0.077 ns ...
  TRUNK_BALANCE PASS: allowance 0.080 ns against 0.081 ns moved at the fast corner (within 0.020);
                      routed imbalance +0.233 ns slow, +0.021 ns fast

The top's registers are now 21 ps late at the fast corner and 233 ps late
at the slow one, where setup across the boundary has room. On the same
routed top, the flow's measurement and flat timing agree within 4 ps at
both corners. ``make test-trunk-balance`` makes the check fail on a record
whose allowance is 0.1 ns off and on one without its fast estimate.

The ten worst flat hold endpoints at the fast corner (func mode), before on
run 06 and after on the new top:

.. list-table::
   :header-rows: 1

   * - before (run 06)
     - ns
     - after
     - ns
   * - fus_weight[3]
     - 0.037
     - u_regs.u_regs_core.view_z[31]/SCD
     - 0.086
   * - fus_weight[2]
     - 0.038
     - u_blend.u_divider.bits[87]/SCD
     - 0.091
   * - fus_weight[0]
     - 0.039
     - u_cam_e/u_bank_e0.u_sram/B_BIST_MEN
     - 0.094
   * - fus_last
     - 0.039
     - u_cam_n/u_bank_e0.u_sram/B_BIST_MEN
     - 0.094
   * - fus_weight[7]
     - 0.040
     - u_cam_s/u_bank_e0.u_sram/B_BIST_MEN
     - 0.094
   * - fus_first
     - 0.040
     - u_cam_w/u_bank_e0.u_sram/B_BIST_MEN
     - 0.094
   * - fus_weight[1]
     - 0.042
     - u_blend.g_camera[1].u_product.part_high[7]/SCD
     - 0.104
   * - fus_weight[6]
     - 0.043
     - u_blend.g_camera[1].u_product.part_high[15]/SCD
     - 0.105
   * - fus_weight[14]
     - 0.048
     - sample_value[30]/SCD
     - 0.105
   * - fus_valid
     - 0.051
     - u_blend.g_camera[1].u_product.part_low[18]/SCD
     - 0.107

Each fused output path runs from a top register through its output
buffer. The worst two after are scan paths inside the top (from
``u_regs.u_regs_core.view_x[38]`` and from ``scan_in[25]``), which read
the same alone. The partition's own worst, from its collar's read_pin register to
B_BIST_MEN of bank e0, reads +0.0936 ns flat and +0.0937 ns in the
partition's sign-off, so flat costs the partition a tenth of a picosecond and its
0.1 ns hold margin stays as it is. Across the partitions' pins the worst
hold path went from +0.237 ns (``u_regs.u_regs_core.cfg_write[2]`` into
``u_cam_s``) to +0.272 ns (``scan_in[2]`` into ``u_cam_n``).

The worst flat setup endpoints at the slow corner did not change in kind:

============================= ======== =======
endpoint                      run 06   after
============================= ======== =======
hgt_ready (from hgt_first)    +0.185   +0.173
u_weight.dot[41]              +0.310   +0.243
u_weight.dot[40]              +0.374   +0.320
============================= ======== =======

The first is the height port's ready, which is combinational from
hgt_first and counts its budgets from the mean arrival. The others are the
top's weight pipeline. Setup across the partitions' pins is +0.913 ns at
worst (cam_w_first into u_cam_w). Core-clock skew over all registers rose
from 0.209 to 0.423 ns at the slow corner, against a limit of 0.8 ns.

Within 0.1 ns of zero in the partition there is only hold (+0.094 ns),
which the hold repair's 0.1 ns margin sets. Setup is +0.705 ns, so the
partition's placement was left as it is.

Extra DRC rules
---------------

The kit's extra rules ran alone on each level's GDS (``make drc-extra-cam``
and ``drc-extra-top``, eight times the tools' time-outs), in the background
from the start of this run. On the partition all six parts ended and found
nothing in 862 rules, in 4,807 s (the part with the latch-up rules LU.c and
LU.c1 took 4,612 s). On the top, on the layout of run 06, the main decks
and four extra parts ended with no marker (1 rule in 857 to 2,118 s, and 93
rules in 484 s). The two parts that hold the latch-up rules and 194 further
rules had not ended after four and a half hours of running, when the run
was stopped to land this work, so the top's extra rules stay open.

Workload
--------

The workload's camera images were lightly smoothed noise. One sign-off
power run at each level with unsmoothed noise over the same range, nothing
else changed, drew more:

======== =========================== =========================
level    smoothed images (run 06)    unsmoothed noise
======== =========================== =========================
ovf_cam  37.414 mW                   37.545 mW (+0.35%)
ovf_top  180.937 mW                  181.543 mW (+0.33%)
======== =========================== =========================

The workload now takes the noise (commit 390369b). Its bench figures are
unchanged (102.41 Mpixel/s, 332 cycles).

On the new workload, in the release run below, the project's checks at
1.25 times the power read a summed drop of 8.142 mV (VDD) and 10.766 mV
(VSS) against 24 mV (8.119 and 10.721 mV before), and current density 0.274
of the derated limit in the partition (0.273 before) and 0.753 at the top
(0.811 before). The top's figure fell although the current at run 06's
worst point, a VSS Metal1 pin piece next to ``_21054_``, rose from 0.0973 to
0.1051 mA. The drop solver split the wire there differently, so the
current now runs along a rail segment, which the check judges by its own
width. Scaled to the old pin piece, 0.1051 mA would read about 0.876 of the
limit (a hand estimate, not a check result), so we keep 0.811 as the worst
seen and list the check's dependence on the solver's split as open.

Verification
------------

Two of the eight mutants that survived the last mutant runs now have tests
that catch them (tb/README.rst): the camera crossing's reset synchronizer
with its first stage stuck, and discard cleared right after a reset. The
other six are shown equivalent there. Coverage is 100% of lines and 99.5%
of branches in the partition, and 98.7% and 98.4% at the top.

Release run
-----------

``make release THREADS=8`` ran from a clean clone of commit 5fff47b and
took 3,480 s (58 minutes). It rebuilt both DEF files byte for byte as in
the working build, and every step passed::

  SIGNOFF PASS ovf_cam: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  signoff: signoff-cam passed in 908 s
  SIGNOFF PASS ovf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  signoff: signoff-top passed in 2088 s
  scan-shift-top: 29 chains of 92 to 786 flops, 27511 bits out as shifted in over 1636 cycles, none unknown
  xcheck-netlist: every control output known in 461 core cycles, from 3 tap_tck cycles after reset
  bist-netlist: DONE 1, FAIL 0x00000 as expected
  bist-netlist-fault: DONE 1, FAIL 0x00400 as expected
  CURRENT_DENSITY PASS: ... worst 0.753 of the limit (VSS Metal1 ... pin of u_regs.u_apb_side.req_addr\[3\] ...)
  IR_DROP_SUM PASS: VDD 8.142 mV, VSS 10.766 mV at 1.25 times the workload's power, within 24.0 mV (2% of 1.2 V)
  FLAT_TIMING PASS: setup WNS +0.173 ns at func slow_1p08V_125C, hold WNS +0.086 ns at func fast_1p32V_m40C in 9 sessions
  views: 38 files in build/views/MANIFEST.txt
  release: signed off, views and grid report written in 3480 s

Both sign-off runs used the release bars. Their lock check is not
applicable in a clone outside the project's folder, and ``signoff lock``
in the project passes. The goals held: die area 11,122,591 um2 against
11,122,600 at the top and 2,273,233 against 2,273,300 in the partition.
Main figures against run 06:

============================ ================ ================
figure                       run 06           release
============================ ================ ================
ovf_cam setup / hold (ns)    +0.705 / +0.094  +0.705 / +0.094
ovf_cam power (mW)           37.41            37.55
ovf_top setup / hold (ns)    +0.312 / +0.108  +0.243 / +0.086
ovf_top power (mW)           180.94           181.54
ovf_top placed cells         26,211           26,011
flat setup / hold (ns)       +0.185 / +0.037  +0.173 / +0.086
core-clock skew, slow (ns)   0.209            0.423
mutants caught (cam / top)   26 / 27 of 30    27 / 28 of 30
============================ ================ ================

The views read back with every port in the netlist, LEF and Liberty (247
for the partition, 491 for the top). The only drivers without parasitics
are those without loads (the banks' unused A_DOUT pins in the partition,
39 other drivers without loads at the top). The grid report at 1.25 times the
workload (226.9 mW at the top) gives these tap currents, the odd taps on
the north edge and the even ones on the south, west to east:

===== ========================================= ========
rail  taps 1 to 6 (mA)                          total mA
===== ========================================= ========
VDD   33.9, 27.8, 34.9, 34.6, 32.9, 25.0        189.1
VSS   26.3, 34.4, 33.0, 38.2, 26.2, 31.0        189.1
===== ========================================= ========

and per layer the worst current density is VSS Metal1 (0.753), then
TopVia1 (0.449), Metal5 (0.311) and TopMetal1 (0.304), with no item above
0.8 on any layer.

Not run or not closed: the kit's extra DRC rules on the top (see above),
metal fill and the density rules, and the views' Liberty on sign-off's
extraction (the views use the flow's nominal extraction, as the
partition's abstract always has).
