02: first placement of both levels
==================================

The flow took both levels through detailed placement on their scripted
floorplans (``make all``). At 1,000 um wide, the partition's 506,490 um2 of
cells and 602,600 um2 of banks at 53% gave a core 2,075 um tall, which left
the 2:1 top a band of only 19 um. The floorplan script therefore widens the
partition core from 1,000 um until the band keeps its planned 340 um; it
settled at 1,081.92 x 1,882.44 um (54.5% placed). The top is 4,594.56 x
2,298.24 um.

No timing repair ran at placement. The worst paths:

::

  ovf_cam  u_datapath.u_coef.select -> u_proj.g_row[2].u_mul_height.part_low[23]   -1.021
           coefficient select, 31 levels of logic into the partial product
  ovf_top  hgt_first (in) -> hgt_ready (out)                                          -0.824
           input buffer sg13g2_buf_1 driving 0.137 pF, and2_1 driving 0.139 pF

The partition's path is in the RTL: the coefficient select and the first
half of a 16 x 8 product share one cycle. The top's path is two gates deep
as specified, and fails on unrepaired long wires. The next run registers the
selected coefficients before the products (keeping the 24-cycle latency),
repairs slew and long wires at placement, and puts the height pins side by
side.
