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
each, side by side), and every own check was run on them except the top's
current density and the summed drop, which need the top's ir run. The
partition's sign-off passed; the top's failed on three checks, for
reasons of configuration and run order that are given below.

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
     - 4423.68 x 2215.08 um, 9,798,866 um2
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
     - SIGNOFF FAIL, 27 passed, failed ir, lvs and levels (below), 9,631 s;
       drc with the density deck passed in 9,620 s
   * - setup (slow) / hold (fast)
     - +0.786 / +0.106 ns
     - +0.147 / +0.108 ns
   * - power at the workload
     - 31.5 mW (release 1.1: 37.6)
     - 31.4 mW, the top's own cells (the partitions only as their Liberty
       states)
   * - static drop VDD / VSS
     - 0.08% / 0.05%
     - not run (ir ended in ERROR)
   * - current density at 1.25 times the workload
     - 0.269 of the derated limit (VDD rail, rail model)
     - not run (needs the top's ir run)
   * - summed drop
     - 
     - not run (needs the top's ir run)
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
  1.1 read 0.098 ns there. It stands in tb/pending.
* Configuration: the top's ``ir`` check ended in ERROR, because the supply
  taps in ``[power] sources`` of signoff/ovf_top.toml were release 1.1's
  (``TopMetal2 at (772.62, 2354.905) lies on no wire of VDD``). They now
  follow the grid script's taps on the new outline, and a run of ``--only
  ir,lvs`` was started on the same layout; the current-density and
  summed-drop checks of the top wait for it.
* Order of the runs: the top's ``lvs`` check ended in ERROR on ``ovf_cam``
  (nothing shows that the macro is clean) and its ``levels`` check failed
  (no run of its own has judged the partition's GDS), because the two
  sign-offs ran side by side and the partition's had not passed when the
  top's began. ``make signoff`` runs them one after the other. A run of the
  top's ``--only ir,lvs`` on the corrected configuration solved VDD's grid
  from the new taps and was then stopped at the end of the session, before
  VSS and LVS, so it gives no verdict.
* Cell count at the top: 1.3% below release 1.1 against an aim of 10%.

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
