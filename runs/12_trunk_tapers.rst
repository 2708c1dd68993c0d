12: the trunk's tapered pieces at the trunk's width
===================================================

Run 11's trunk-width check found three 0.2 um Metal2 pieces of 2.22 um
where the router leaves the outputs of the trunk's partition buffers. The
router keeps a net of a non-default rule at the default width inside a box
three tracks around each pin's access points, and at ``sg13g2_buf_16``'s
output that box reached 2.22 um from the access point it took. After the
last routing round of the top, ``flow/scripts/trunk_tapers.tcl`` now gives
each tapered straight piece of the trunk's nets the rule's width (0.4 um)
where the rule's spacing (0.42 um) to every other shape on its layer is
free: other nets' wires and vias, the grid, ports, and the pins and
obstructions of instances, the net's own pins among them.

Both levels were built clean from commit 2f9154c
(``make gds-top BUILD=... THREADS=8``, 281 s) and signed off in order
with ``make signoff RECORD=1 SIGNOFF_JOBS=8 THREADS=8``, which also ran
every own check on the signed-off layouts and netlists. The RTL is freeze
2.0 and the outlines are run 11's.

What the step did
-----------------

====================================================  ==========  ==========================================
piece (net, layer, from the pin)                      length      result
====================================================  ==========  ==========================================
``clock_trunk_u_cam_n``, ``_s``, ``_w``, Metal2 at    2.22 um     widened
the partition buffers' outputs
``clock_trunk_u_cam_e``, Metal2 at the buffer         1.68 um     widened
``core_clk``, Metal2 at (28.32, 163.8)                0.42 um     widened
``clock_trunk_root``, Metal2 at the root buffer       0.42 um     widened
the four partitions' ``core_clk`` pins, Metal2        1.04 um     kept: the pin and the partition's
                                                                  obstruction lie within the spacing
``core_clk`` at its port, Metal3                      0.84 um     kept: the port's pin
``clock_trunk_repeat_2``, Metal3                      0.24 um     kept: a net 0.42 um away or less
====================================================  ==========  ==========================================

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - partition
     - top
   * - ``signoff run`` (``--record``, no release bars, eight jobs)
     - SIGNOFF PASS, 29 checks, 1,306 s
     - SIGNOFF PASS, 30 checks, 3,852 s; drc with the density deck
       3,841 s
   * - setup (slow) / hold (fast)
     - +0.786 / +0.106 ns
     - +0.147 / +0.108 ns
   * - static drop VDD / VSS
     - 0.078% / 0.045%
     - 0.386% / 0.534%
   * - power at the workload
     - 31.5 mW
     - 157.6 mW for the die
   * - trunk width
     - 
     - PASS: 12 nets, 156 shapes on Metal2 to Metal5 each at least
       0.400 um, 44 pin access shapes (patches of at most 1 um and tapers
       of at most 2 um) not judged
   * - flat timing, insertion and skew
     - 
     - PASS: setup +0.147 ns, hold +0.108 ns; insertion at most 2.715 ns,
       skew at most 0.247 ns
   * - Liberty against flat
     - 
     - FAIL, as in run 11: hold 0.121 ns over on three partitions'
       ``quiesce_ack``, against 0.10 ns
   * - scan shift, four-state reset check, netlist BIST, utilization,
       channels, current density, summed drop
     - 
     - PASS, with run 11's figures

The cell counts (24,345 in the partition, 25,663 at the top, 98,396 and
104,363 components with fill), the partition's layout and every sign-off
figure that ``runs/signoff.csv`` records are those of run 11; the
partition's DEF is identical to run 11's. Flat hold at the fast corner reads
+0.108 ns where run 11 read +0.058 ns: run 11's worst was the output
``fus_weight[13]``, whose budget counts from the clock arrival at a register
near the mean of the core clock. Its data arrive at 1.373 ns in both runs;
its required time moved from 1.315 to 1.255 ns, so with the trunk's wires
changed the budget counts from another register's arrival, and the output
now reads +0.118 ns.

The layout pictures of run 11 stand: the change is six pieces of Metal2
0.2 um wider, under a pixel of either picture.
