11: first full pass of release 2.0 on its new outlines
======================================================

The RTL of release 2.0 (run 10's changes, frozen at commit 102f47b) was
taken through the whole flow of both levels in one clean build,
``make gds-top BUILD=... THREADS=8`` from commit cf2eb83, in 379 s. The
floorplan script derived the outlines from the frozen RTL: the partition is
as narrow as the band under it allows, and the band holds the top's logic
at 45% with the line buffers and their halos. A second clean build gave
the same cell counts and figures at every stage. Both levels then went
through ``signoff run`` (without ``--release``, with ``--record``, four jobs
each, side by side). The partition's sign-off passed; the top's failed on
three checks, for reasons of configuration and run order that are given
below. With the configuration corrected (commit d9c3e9b) and the
partition's run passed, the top's sign-off ran again on the same layout
(``make signoff-top RECORD=1 SIGNOFF_JOBS=8``) and passed. Every own check
then ran on the signed-off layouts and netlists of both levels.

Outlines
--------

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - release 1.1
     - release 2.0, run 11
     - change
   * - partition die
     - 1147.68 x 1980.72 um, 2,273,233 um2
     - 1074.72 x 1908.90 um, 2,051,533 um2
     - -9.8%
   * - partition core
     - 1112.16 x 1942.92 um
     - 1039.20 x 1871.10 um
     - 
   * - top die
     - 4715.52 x 2358.72 um, 11,122,589 um2
     - 4423.68 x 2215.08 um, 9,798,805 um2
     - -11.9%
   * - band under the partitions
     - 325.08 um
     - 253.26 um (246.27 um needed)
     - 
   * - routed partition utilization
     - 52.41%
     - 52.83% (53% within a point)
     - 

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - placed cells, fill and decap aside
     - release 1.1
     - release 2.0, run 11
     - change
   * - partition
     - 31,246
     - 24,345
     - -22.1%
   * - top
     - 25,990
     - 25,663
     - -1.3%
   * - die (four partitions and the top)
     - 150,974
     - 123,043
     - -18.5%

The die is below the plan's aim of about 130,000 cells. The partition is
22% below release 1.1, the top only 1.3%, against an aim of at least 10%
at each level, so the top misses that aim.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - partition
     - top
   * - ``signoff run`` (``--record``, no release bars)
     - SIGNOFF PASS, 29 checks, 2,662 s
     - first run SIGNOFF FAIL, 27 passed, failed ir, lvs and levels
       (below), drc with the density deck passed in 9,620 s at four jobs;
       second run SIGNOFF PASS, 30 checks, drc in 4,032 s at eight jobs
   * - setup (slow) / hold (fast)
     - +0.786 / +0.106 ns
     - +0.147 / +0.108 ns
   * - power at the workload
     - 31.5 mW (release 1.1: 37.6)
     - 157.6 mW for the die, each partition with the 31.54 mW of its own
       run (the first run, before the partition had passed, gave the top's
       own 31.4 mW alone)
   * - static drop VDD / VSS
     - 0.08% / 0.05%
     - 0.386% / 0.534% (at most 1%), from the six TopMetal2 taps a rail
   * - current density at 1.25 times the workload
     - 0.269 of the derated limit (VDD rail, rail model)
     - 0.587 of the derated limit (VSS Metal1 rail beside the band's
       middle, rail model); worst via TopVia1 at 0.304
   * - summed drop at 1.25 times the workload
     - 
     - VDD 6.961 mV, VSS 8.687 mV, against 24 mV (0.362 of it)
   * - scan shift, final netlists
     - 6 chains of 287 to 638 flops
     - 29 chains of 92 to 741 flops; the planted broken chain fails
   * - four-state reset check, netlist BIST
     - 
     - every control output known after 461 core cycles; BIST passes,
       the planted fault gives FAIL 0x00400
   * - utilization, channels
     - 52.83%
     - widest channel 29.76 um
   * - trunk width
     - 
     - FAIL (see below)
   * - flat timing, insertion and skew
     - 
     - PASS: setup +0.147 ns (slow), hold +0.058 ns (fast); insertion at
       most 2.715 ns, skew at most 0.247 ns; Liberty against flat FAIL (below)

The mutants that survive the partition's mutant check are of the kinds that
tb/README.rst argues (a collar's ``read_pin`` stuck at 0 or never reset,
``check_compare`` stuck at 1, a bank read enable stuck at 1).

What fails, by class
--------------------

* Layout, own check: the trunk-width check finds three 0.2 um Metal2 pieces
  of 2.22 um where the router leaves the outputs of three of the trunk's
  four partition buffers, where the check allows pin entries of up to
  2.0 um. The router tapers the non-default rule there; on release 1.1's
  outline every such entry was within 2.0 um. It stands in tb/pending.
* Timing model, own check: the top through the partition's Liberty reads
  hold 0.121 ns more than flat timing on each partition's ``quiesce_ack``
  output into the BIST controller at the fast corner (for example 0.510
  against 0.389 ns at ``u_cam_e``), against a tolerance of 0.10 ns. Release
  1.1 read 0.098 ns there. The delay calculation of both views on that path
  (``report_dcalc`` on the top's ``_35266_``, the ``sg13g2_and4_1`` that
  joins the four partitions' ``bist_quiesce_ack``) shows the cause: flat,
  the timer finds the inputs switching together and takes 0.098 ns off the
  gate's falling delay (0.049 against 0.142 ns); with the partitions as
  Liberty models it does not. The rest of the difference, about 0.04 ns,
  is common to every output of the partition. It stands in tb/pending.
* Mutants, top: the top's mutant check passed with five survivors. Three
  are of the kinds that tb/README.rst argues, and ``p0_first`` without
  reset is now argued there too. The fifth, bit 6 of set 0's second
  constant read as 0 from the shadow set in the cycle of a copy, changes
  the samples only when a commit is copied with a strip's first fed pixel,
  which the locked runs never do. The datapath unit test kills it at both
  values of ``COEF_SETS`` (tests/cases/coef_shadow_const_bit.sed), and it
  stands in tb/pending.
* Configuration: the top's ``ir`` check ended in ERROR, because the supply
  taps in ``[power] sources`` of signoff/ovf_top.toml were release 1.1's
  (``TopMetal2 at (772.62, 2354.905) lies on no wire of VDD``). They now
  follow the grid script's taps on the new outline, and the second run's
  ir check passed on them.
* Order of the runs: the top's ``lvs`` check ended in ERROR on ``ovf_cam``
  (nothing shows that the macro is clean) and its ``levels`` check failed
  (no run of its own has judged the partition's GDS), because the two
  sign-offs ran side by side and the partition's had not passed when the
  top's began. ``make signoff`` runs them one after the other, and the
  second run of the top, after the partition's had passed, passed lvs and
  levels.
* Cell count at the top: 1.3% below release 1.1 against an aim of 10%.

Top's second sign-off run
-------------------------

The check lines of ``signoff run`` on ``ovf_top`` (``--record``, eight
jobs), as it printed them; each time is that check's own:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  bench        21 of 21 items passed, 131 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  crossings    13 of 13 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   37 of 37 items passed, 198 s
   PASS  slack        90 of 90 items passed, 211 s
   PASS  corners      18 of 18 items passed, 216 s
   PASS  power        9 of 9 items passed, 407 s
   PASS  macros       11 of 11 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  clocks       44 of 44 items passed, 886 s
   PASS  exceptions   3 of 3 items passed, 1013 s
   PASS  constrained  33 of 33 items passed, 1013 s
   PASS  coverage     3 of 3 items passed, 1032 s
   PASS  sdc          44 of 44 items passed, 1195 s
   PASS  ir           2 of 2 items passed, 1552 s
   PASS  routing      6 of 6 items passed, 1634 s
   PASS  rtl          7 of 7 items passed, 1675 s
   PASS  lvs          11 of 11 items passed, 1962 s
   PASS  mutants      2 of 2 items passed, 2153 s
   PASS  drc          3 of 3 items passed, 4032 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ovf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Limits on the cell count
------------------------

The partition's projection still holds the five products that the raster
cannot replace (three height products, the two coordinate products) and the
reciprocal's two, about 9,000 cells at 3.5 to 3.9 cells a partial-product
bit, since the kit has no full-adder cell. The layout adds about 4,400
cells to the partition's 19,967: 810 hold cells, most of them before bank
pins whose hold window is 0.4 ns at the fast corner, the reset and scan_en
trees at the kit's fanout limit of 8, the clock tree (633) and repair on data
nets. At the top the weights, the normal and the blend keep their twelve,
five and four products; the layout adds 716 diodes beside the partitions'
inputs, 2,754 slew, fanout and timing buffers (the reset and scan_en
trees, the feed and sample buses across the die), 589 hold cells (line
buffers and camera links) and 544 clock-tree cells.

A hand-built radix-4 structure for ``ovf_mul`` (the B operand split one bit
below the middle, Dadda reduction) and the normal's x and y products written
as negated products were measured after the RTL was frozen: the partition's
synthesis fell from 19,971 to 19,119 cells and the normal's from 5,209 to
5,056, with every changed unit meeting a 7.0 ns clock and proved equal to the
frozen RTL (the moved split by exhaustive simulation of all 2^32 operand
pairs of the 16 x 16 product, not by a proof). They are not in RTL freeze
2.0; this run is the reason to take them up. A squarer for the normal's
squares came out larger than synthesis's own form (281 against 213 cells for
one 11-bit square), and hand-built forms of the weights' products lost cells
too (5,517 to 5,649 against 5,234).

Layout pictures
---------------

Both pictures are written by the flow (``flow/scripts/save_image.tcl``)
from the routed DEFs of this run, before fill:

.. image:: 11_ovf_top_routed.png
   :width: 640

.. image:: 11_ovf_cam_routed.png
   :width: 320
