04: clock trees and global routes of the partition
==================================================

The partition went on from run 03's placement through clock tree synthesis
and global routing (``make groute-cam``), with the datapath of commit
72e3411 (28,837 placed cells, setup +0.535 ns at placement). The clock trees
meet their targets. Global routing left 630 tracks of overflow at the east
ends of the two channels between the banks. With the bank channels widened
to 150 um in the floorplan script (154.4 um between the banks), the same
flow routed without a router violation and wrote the GDS (``make gds-cam``).
The wider channels are now the project's floorplan.

Clock trees
-----------

Each leaf drives at most 8 pins and the tree's skew is bounded at 0.1 ns.
Unbounded, the router spent skew on timing (798 ps, latency 1.28 to
2.08 ns), which the port budgets against the mean arrival can't take. A
distance between buffers of 160 um repeated the trunk from the pin into 26
levels and 2.2 ns, so none is set. The core tree enters at the south pin
and reaches both channels from the east strip. No clock net uses the die
margin west of the banks.

Each bank's B_CLK, B_BIST_CLK and A_BIST_CLK and its 64 data registers (the
collar's ``read_word`` and the gather's ``data_*_p16``) hang from a buffer
of their own. Its branch is built first and held while the rest of the tree
is built. We first let the whole tree build the branches, and then only 16
of bank e0's 64 registers stayed in e0's branch and bank e1's clock pins
left theirs. The three pins stay one net, and B_CLK comes 50 to 76 ps before
the registers of its branch at the slow corner.

After the tree the constraints are read again with the tree built, and
setup and hold are repaired, hold to 0.1 ns beyond the limit. Before repair
the banks' A_DIN and A_BIST_DIN missed hold by up to 0.28 ns at the fast
corner. After repair the partition holds 785 hold buffers, 365 of them in
channel A and 317 in channel B.

Global route
------------

The overflow is horizontal. Metal3 is the only horizontal routing layer,
and a channel 86.4 um tall holds 205 of its tracks, 174 after the 15% that
global routing keeps for detailed routing. Every address, data and BIST net
of the two banks of a channel leaves it eastward, so 100 um from the east
end 176 nets cross channel A on Metal3 and 195 cross channel B. A typical
entry of the congestion report::

  violation type: Horizontal congestion
    comment: capacity:13 usage:16 congestion:3
    bbox = (597.6000, 1080.0000) - (604.8000, 1087.2000) on Layer -

Every edge over capacity still has free tracks, so the overflow is against
the share kept for detailed routing. The picture is
``build/ovf_cam/image/ovf_cam_groute.png`` (not committed); the routed partition is doc/ovf_cam_routed.png.

The 17.8 um die margin west of the bank column is the only other way north
and south beside the banks, and 92 nets use it. On the earlier datapath
(commit bd5e1ee) a routing blockage there raised the overflow from 1,341 to
5,226 tracks, so the margin stays open. That datapath overflowed by 2,276
tracks on the same floorplan and missed setup by 0.69 ns at global route.
The channels are at their limit, and small changes of placement move the
result a long way.

Taller channels
---------------

The floorplan script's bank channel is now 150 um (154.4 um between the
banks), with the core size left alone, so the bank column reaches 136 um
further south. Overflow fell to 8 tracks, detailed routing ended with no
violation, antenna repair left none, and the GDS was written. Sign-off's
antenna, electrical, clocks and routing checks pass on it. Slack fails only
on hold at the fast corner::

  fail hold/func/fast_1p32V_m40C: -0.011029 ns (at least 0),
    u_ingest.bank_din_o1[4]$_DFFE_PP0P_/Q to u_bank_o1.u_sram/A_DIN[4];
    1 of 8839 endpoints miss

With 121 um channels (earlier datapath) the overflow was 318 tracks.
Detailed routing was started with those 8 tracks of overflow, all against
the 15% of Metal3 that global routing keeps for detailed routing and none
on an edge without free tracks (the route stage's overflow limit was raised
to 10 for this run); it ended with no violation.

Hold into the banks' write inputs is repaired to 0.1 ns at global route
and ends at 0.036 ns on extracted wires, and sign-off, at minimum RC, reads
-0.011 ns. The bank's hold time is 0.339 ns at the fast corner. A repair to
0.15 ns only moved the routed figure to 0.040 ns, because the extracted
wires into these pins are about 0.1 ns faster than their global-route
estimate. A hold repair on the extracted design is needed.

Figures
-------

Slacks are at the slow and fast corner, and setup and hold TNS were 0 in
every row. Latency is the mean over the core_clk registers at the slow
corner, and skew their spread. Overflow is in tracks.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - latency (ns)
     - skew (ns)
     - overflow
     - router DRC
     - time (s)
   * - placed, 86.4 um channels
     - +0.535
     - -0.646 (ideal clocks)
     -
     -
     -
     -
     -
   * - tree, 86.4 um
     - +0.265 / +2.397
     - +0.175 / +0.100
     - 1.458
     - 0.095
     -
     -
     - 17
   * - global route, 86.4 um
     - +0.093 / +2.440
     - +0.181 / +0.101
     - 1.448
     - 0.281
     - 630
     -
     - 23
   * - tree, 154.4 um
     - +0.707 / +2.244
     - +0.207 / +0.100
     - 1.184
     - 0.102
     -
     -
     - 18
   * - global route, 154.4 um
     - +0.679 / +2.281
     - +0.215 / +0.101
     - 1.183
     - 0.228
     - 8
     -
     - 6
   * - detailed route, 154.4 um
     - +0.737 / +2.532
     - +0.161 / +0.036
     - 1.015
     - 0.157
     -
     - 0
     - 4
   * - sign-off, 154.4 um
     - +0.709
     - -0.011 (fast)
     -
     -
     -
     - 0
     -

The camera tree's skew is 0.03 ns after the tree and about 0.1 ns at global
route. The routed figures are on the flow's nominal extraction at both
corners. Fill and the final report took 4 s and the GDS merge 10 s.

Not done or not checked
-----------------------

* Hold after routing (above).
* The skew at global route (0.23 to 0.28 ns), which on the project's
  floorplan comes from leaves in the crowded channel ends, was not repaired.
* The other sign-off checks (DRC deck, LVS, power, IR, gate-level
  simulation, equivalence of the final netlist), the partition's abstract
  views from the routed design, and metal density fill.
