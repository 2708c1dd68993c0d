10: where the cells go, and the changes that recover them
=========================================================

Release 1.1 (commit 5e99e98) places 31,246 cells in a partition and 25,990
at the top, fill and decap aside, against synthesized netlists of 25,432
and 20,996. (The views log's "31288" and "26062" count port connections as
instances.) Before changing the RTL we measured where these cells sit, by
unit and by kind, and what the layout adds after synthesis, with
``make cell-breakdown`` on the release build. Each unit is synthesized alone
with the flow's own script, and each level once more with every module kept,
so that every combinational cell carries its module's path. The kept runs
hold 25,548 and 21,044 cells, within 0.5% of the flat netlists, and their
registers match the release's unit by unit.

The partition
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 10 10 10 10

   * - unit
     - registers
     - partial products
     - product adders
     - other adders
     - muxes
     - other
     - cells
   * - projection
     - 1,443
     - 7,817
     - 2,328
     - 2,523
     - 0
     - 289
     - 14,400
   * - reciprocal
     - 225
     - 1,923
     - 375
     - 196
     - 0
     - 380
     - 3,099
   * - coefficients
     - 861
     - 0
     - 0
     - 0
     - 1,149
     - 218
     - 2,228
   * - interpolation
     - 291
     - 1,007
     - 209
     - 449
     - 0
     - 22
     - 1,978
   * - collars
     - 448
     - 0
     - 0
     - 0
     - 719
     - 310
     - 1,477
   * - ingest, gather, window, rest
     - 947
     - 0
     - 0
     - 177
     - 715
     - 527
     - 2,366
   * - level
     - 4,215
     - 10,747
     - 2,912
     - 3,345
     - 2,583
     - 1,746
     - 25,548

The thirteen ``ovf_mul`` instances hold 14,588 cells, 57% of the partition:
three 20 x 8 (x terms, about 795 cells each), three 20 x 12 (y terms, about
1,120), three 16 x 16 (height terms, about 1,175), two 18 x 18 (coordinates,
1,325) and the reciprocal's 17 x 17 and 17 x 18 (1,307 and 1,352). Every
product of both levels is already built in radix-4 digits by synthesis
(29 of 29 and 18 of 18 in its operator report), at 3.5 to 3.9 cells a
partial-product bit, 2.5 to 3.3 without the final adder.

The layout added 5,814 cells: 1,190 hold cells (915 in front of bank pins,
374 of them on ``A_BIST_DIN``, 158 behind the partition's inputs), 796 tie
cells (one a constant bank pin), the reset and scan_en trees (893 and 789
buffers for 3,862 and 4,213 pins), 711 clock-tree cells and about 1,540
timing, slew and fanout buffers on data nets. Scan swaps the 4,213 flops one
for one (61,258 um2 more). The kit has no tap cells.

The top
-------

The weights take 6,253 cells (twelve 10 x 11 products at 4.5 cells a
partial-product bit), the normal 5,639 (1,467 of them the reciprocal square
root), the blend and divider 5,238 (1,465 the divider), the registers 1,809,
the height input 853, collars and line buffers 522, BIST 361 and the TAP
210. The normal's three squares already cost 2.2 cells a partial-product
bit. The layout added 4,994 cells: 1,178 timing buffers, 1,084 slew repairs
(456 on the reset tree, 366 on scan_en), 785 hold cells (420 in front of the
line buffers, 280 on the camera links), 716 antenna diodes beside the
partitions' inputs, 544 clock-tree cells, 499 fanout repairs, 479 port
buffers and 215 ties.

What each change was worth before it was made
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 32

   * - change
     - partition
     - top
     - basis
   * - x and y terms stepped along the raster
     - about 4,700
     - 
     - six products and 408 coefficient and constant registers go, three
       term sums and their delay come in
   * - the top's three squares as squarers
     - 
     - none
     - synthesis already takes 2.2 cells a bit; a squarer from AND rows
       came out 261 cells larger
   * - radix-4 recoding in the RTL
     - none
     - none
     - every product is already in radix-4 digits
   * - registers: the collars' write words
     - 120 registers and about 340 hold cells
     - 28 registers
     - a March word holds two values, by bit parity
   * - ties shared by neighbouring pins
     - about 780
     - about 190
     - one tie a constant pin
   * - diodes only where a partition pin needs one
     - 
     - up to 716
     - not made (see below)

Changes made
------------

Each change was judged on its unit's synthesized cells and on placed slack at
the slow corner, with scan flops, clock gates, 5% OCV and 0.26 ns
uncertainty, against the 8.68 ns period (kept if within 0.43 ns of it).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - change
     - synthesized cells, before
     - after
     - placed WNS (ns)
     - routed cells
   * - x and y terms along the raster (partition)
     - 25,436
     - 20,347
     - +0.743
     - 25,363
   * - collars' write words as two values (partition)
     - 20,347
     - 19,971
     - +0.748, with a first tie grouping
     - 24,587
   * - ties shared by location (partition, same netlist)
     - 
     - 
     - 
     - 23,976

The raster terms keep the partition's 24 cycles: the height products start
at p1 from the selected set, the sums are complete at p5, and the
coordinates take one more register at p13, so the projection ends one
stage later than before and the gather reads at p14 as before. The change
removed 617 registers. Its latest path at synthesis runs from the set
select through the height coefficients' mux into a height product.

Tie groups first went wrong. With up to 30 um between the pins of a group,
the groups' wires took the bank channels' Metal3 and global routing
overflowed by 24 tracks at the east end of channel B, against 4 with one tie
a pin. Groups of at most 9 um take one bit's pins (the two tie-high pins of a
bit are 1.4 um apart, its four tie-low pins within 8.5 um) and left 2
tracks. At the top the two ties had an inverter and buffers behind them, so
the constants are now traced through those to their loads.

What was not changed
--------------------

The partition diodes at the top stay: a pin's inner metal alone reads up to
1,139 times its gate area in the partition's LEF, and deciding where a diode
is needed takes the top's routed wire, which is not known where the diodes
are placed. The reset and scan_en trees follow the kit's fanout limit of 8,
which sign-off's electrical check holds. Minimum input delays stay at 0 ns,
as the integration notes promise, so the hold cells on the ports stay.
