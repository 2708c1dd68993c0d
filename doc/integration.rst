Jonquil-OVF integration
=======================

``ovf_top`` is delivered to the chip as one hard block of class ``BLOCK``.
It holds the four camera partitions (``u_cam_n``, ``u_cam_e``, ``u_cam_s``,
``u_cam_w``, west to east) in a row along its north edge, and the top's own
logic with its two line buffers in a band along the south edge. This
document gives what the chip team needs to place it, connect it, time it and
test it. Ports and registers are described in the Jonquil-OVF interface
document, and their behaviour in the Jonquil-OVF specification.

This document describes release 2.2. For the chip it is release 2.1 on new
layouts: the ports, the pins and their order, the outline, the placement of
the partitions and the supply grid are those of releases 2.0 and 2.1, as
run 19's DEFs confirm. Both levels were laid out again from the RTL, so
the cells, the routes and the clock trees of the top and the partitions
are new. The register ``W_FLOOR`` at offset 0x018 (Jonquil-OVF
interface, Registers) is the same as in release 2.1, and the IDCODE stays
0x10F50001, version 1. The RTL changes how each reset meets the
clock-domain crossings (Resets below).

Every figure comes from release 2.2's layouts, those of run 19
(runs/19_fill_share.rst, commit c90677d), from their sign-off and from the
project's own checks on them, unless it names another run. In run 19 the
partition's layout is that of run 17 (runs/17_reset_crossings.rst), byte
for byte, so a figure of the partition alone names run 17. The release run
(run 20, runs/20_release_2_2.rst) builds the same layouts again from a
clean checkout. Positions are in um
from the block's lower-left corner, and pin positions are the centres of the
pin shapes in run 19's DEF. The LEF of the views
(``build/views/ovf_top/ovf_top.lef``) is the exact reference for every pin
and obstruction.

Outline and placement
---------------------

The outline is 4423.68 x 2215.08 um (9,798,805 um2, ``die_area_um2`` of
run 19's sign-off), with the origin of the LEF and GDS at its lower-left
corner. The block was built and signed off in R0 (N), with the partitions
to the north, and no other orientation was checked, so it must be placed in
R0.

Every signal pin lies on the block's routing grid, which has its Metal1 to
Metal5 tracks at multiples of 0.48 um in x and 0.42 um in y from the
origin. The chip should place the origin on a point of its own grid with
the same pitches, so that its routes meet every pin on a track.

Inside the outline the block keeps its standard-cell rows 17.76 um from the
west and east edges and 18.9 um from the south and north edges. The
partitions sit at y = 272.16 um and x = 17.76, 1122.24, 2226.72 and
3331.20 um, each 1074.72 x 1908.90 um (2,051,533 um2), with channels of
29.76 um between them. Their north edges are 34.02 um inside the block's,
and the band below them is 253.26 um high from the lowest row.

Pins
----

Signal pins are 0.2 um wide and reach 1 um into the block from its edge.
The north and south pins are on Metal2 at a pitch of 1.92 um, and the west
and east pins on Metal3. Buses run in bit order, bit 0 first, from west to
east on the north and south edges and from south to north on the west and
east edges. The pins of each group follow one another in the order given.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - edge
     - layer
     - group, in order
     - span (pin centres)
   * - north
     - Metal2
     - ``cam_n_clk``, ``cam_n_data[0:63]``, ``cam_n_first``,
       ``cam_n_ready``, ``cam_n_rst_n``, ``cam_n_strip[0:1]``,
       ``cam_n_valid``
     - x = 830.88 to 965.28
   * - north
     - Metal2
     - the same for camera e
     - x = 1935.36 to 2069.76
   * - north
     - Metal2
     - the same for camera s
     - x = 3039.84 to 3174.24
   * - north
     - Metal2
     - the same for camera w
     - x = 4144.32 to 4278.72
   * - south
     - Metal2
     - ``apb_paddr[0:11]``, ``apb_pclk``, ``apb_penable``,
       ``apb_prdata[0:31]``, ``apb_pready``, ``apb_presetn``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0:31]``,
       ``apb_pwrite``
     - x = 2070.72 to 2228.16
   * - south
     - Metal2
     - ``scan_en``, ``scan_in[0:28]``, ``scan_out[0:28]``, ``tap_tck``,
       ``tap_tdi``, ``tap_tdo``, ``tap_tms``, ``tap_trst_n``,
       ``test_mode``
     - x = 2230.08 to 2352.96
   * - west
     - Metal3
     - ``hgt_data[0:15]``, ``hgt_last``, ``hgt_strip[0:1]``,
       ``hgt_valid``, ``hgt_first``, ``hgt_ready``, ``core_clk``
       (0.4 um wide), ``core_rst_n``
     - y = 132.30 to 165.06, pitch 1.26
   * - east
     - Metal3
     - ``fus_first``, ``fus_intensity[0:15]``, ``fus_last``,
       ``fus_valid``, ``fus_weight[0:15]``
     - y = 124.32 to 167.16

On the west edge ``core_clk`` lies 5.04 um above ``hgt_ready``. The east
pins are on the 0.42 um grid but not evenly spaced (from ``fus_first`` on
the steps alternate between 0.84 and 1.68 um), so take their places from
the LEF.
The block has 491 signal pins and the two supply pins.

Supply
------

The block has one supply, VDD at 1.2 V, and ground VSS. Each rail enters at
six TopMetal2 taps, three on the north edge and three on the south edge at
about a sixth, a half and five sixths of the width. Each tap is a pin shape
on the block's TopMetal2 grid that reaches the die edge. The middle taps
are the 20 um straps along the channel between ``u_cam_e`` and ``u_cam_s``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 28 28

   * - rail
     - x centre (um)
     - width (um)
     - north pin, y (um)
     - south pin, y (um)
   * - VDD
     - 772.62
     - 10
     - 2207.13 to 2215.08
     - 0 to 15.00
   * - VDD
     - 2227.72
     - 20
     - 2207.13 to 2215.08
     - 0 to 15.00
   * - VDD
     - 3708.06
     - 10
     - 2207.13 to 2215.08
     - 0 to 15.00
   * - VSS
     - 734.82
     - 10
     - 2207.13 to 2215.08
     - 0 to 15.00
   * - VSS
     - 2195.96
     - 20
     - 2207.13 to 2215.08
     - 0 to 15.00
   * - VSS
     - 3670.26
     - 10
     - 2207.13 to 2215.08
     - 0 to 15.00

The positions are those of ``[power]`` in signoff/ovf_top.toml, and the
shapes are the VDD and VSS pins of the DEF.

All twelve taps must be connected, each by TopMetal2 from outside the
outline and no wider than the tap, because the block's drop was computed
with an ideal source at every one of them. Along the north edge the block's
TopMetal2 is a VDD bar 7.95 um high across the whole width, broken only
around the VSS taps. Along the south edge the lowest TopMetal2 stripe is
VSS, 15 um high, broken only around the VDD taps. Chip TopMetal2 of the
other rail that runs along either edge must therefore keep 5 um from it
(TM2.bR, for wires over 5 um wide on a run of more than 50 um).

With those ideal sources, the top's sign-off in run 19 measured a static
drop of 4.60 mV (0.38%) on VDD and 6.43 mV (0.54%) on VSS at 156.8 mW of
workload power, and the partition's in run 17 measured 1.36 mV (0.11%) on
VDD. The partition's drop and the top's, summed and scaled to 1.25 times
that power, came to 7.4 mV on VDD and 8.6 mV on VSS against the
specification's 24 mV (2%). At that power (196.0 mW) the taps carried the
currents below in the release run, run 20 (``make ir-em-report``,
build/reports/ir_em/ovf_top.txt), numbered west to east, odd on the north
edge and even on the south.

===== ===== ===== ===== ===== ===== ===== =========
rail  1     2     3     4     5     6     total mA
===== ===== ===== ===== ===== ===== ===== =========
VDD   28.9  24.6  28.6  30.4  27.5  23.3  163.2
VSS   21.0  27.5  27.2  32.8  23.8  31.0  163.2
===== ===== ===== ===== ===== ===== ===== =========

At that power the worst current density inside the block in run 19 was
0.546 of 60% of the LEF's DC limit, on the top's Metal1 VSS rail under the
core clock trunk's split buffers at W/2 (y = 260.82 um), judged on the
project's line model of the rails. In the partition the worst was 0.281 in
run 17, on a Metal1 VDD rail. Off the rails the worst was 0.303 in run 19,
the TopVia1 stack at the south VSS tap at x = 734.82 um.
The chip's own grid drop up to the taps comes on top of these figures.

Routing, halos and keep-outs
----------------------------

The top routes its signals on Metal2 to Metal5 (Metal1 only inside the
cells and for pin access), and its supply on Metal1 rails, Metal5 straps
over the line buffers, TopMetal1 and TopMetal2. The partitions route Metal1
to Metal4 under a Metal5 and TopMetal1 grid. TopMetal1 and TopMetal2 cover
the whole outline with supply straps and stripes, so the chip must not
route over the block on any layer. The LEF obstructs every layer from
Metal1 to TopMetal2.

Near the edges the block has its signal pins, its TopMetal1 supply lanes
and straps, which stop 0.5 um inside every edge, and the TopMetal2 shapes
of the supply section, which reach the edge. The chip's wires must
keep their layer's spacing to these as if the shapes reached the outline,
which a router does from the LEF. For wires drawn by script this means
1.64 um on TopMetal1 and the 5 um above on TopMetal2.

The block needs no placement halo for its own sake. Its nearest
standard-cell row is 17.76 um inside the outline, well beyond the kit's
N-well spacing (NW.b1, 1.8 um), so the chip's cells may stand against the
outline. The chip should still leave a routing channel along the south,
west, east and north edges wide enough to fan out the pins. The keep-outs
inside the block (the macro halos, and a placement blockage from
x = 472.88 to 477.68 um west of the second line buffer) concern the block
alone.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 15 15

   * - clock
     - pin
     - position (um)
     - period, func and mbist (ns)
     - period, shift and capture (ns)
   * - ``core_clk``
     - west edge, Metal3
     - y = 163.80
     - 8.68
     - 40
   * - ``cam_n_clk`` to ``cam_w_clk``
     - north edge, Metal2
     - x = 830.88, 1935.36, 3039.84, 4144.32
     - 10
     - 40
   * - ``apb_pclk``
     - south edge, Metal2
     - x = 2093.76
     - 20
     - 40
   * - ``tap_tck``
     - south edge, Metal2
     - x = 2343.36
     - 40
     - 40

All clocks are asynchronous to each other. The constraints give every clock
an uncertainty of 0.26 ns for setup and 0.05 ns for hold, and derate the
timing by 0.95 and 1.05.

Core-clock insertion
~~~~~~~~~~~~~~~~~~~~

From its pin the core clock runs to the partitions on a trunk of twelve
``sg13g2_buf_16`` buffers that flow/scripts/clock_trunk.tcl places, so
that every partition's pin sees the same buffers at the same distances.
The root stands just north of the line buffers, and two repeaters on the
trunk row under the partitions lead east to the split, midway between the
outer partitions' clock pins. The top's own tree hangs from a tap one row
below the split. The tap is fed from the same net as the split buffers
through four ``sg13g2_dlygate4sd1_1`` delay cells (run 19) that balance the
top's registers to the partitions' at the fast corner. In the table x is a
buffer's centre and y the bottom of its row.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - buffers
     - x (um)
     - y (um)
     - drives
   * - ``clock_trunk_root_buffer``
     - 27.60
     - 162.54
     - the first repeater
   * - ``clock_trunk_repeat_1_buffer``, ``_2_buffer``
     - 690.00, 1450.80
     - 260.82
     - the next repeater, then both splits and the tap's delay cells
   * - ``clock_trunk_split_west_buffer``, ``_east_buffer``
     - 2202.96, 2219.28
     - 260.82
     - the pairs
   * - ``clock_trunk_tap_buffer``
     - 2211.12
     - 257.04
     - the top's own tree
   * - ``clock_trunk_west_pair_buffer``, ``_east_pair_buffer``
     - 1106.64, 3315.60
     - 260.82
     - two partition buffers each
   * - ``clock_trunk_u_cam_n_buffer`` to ``_u_cam_w_buffer``
     - 554.16, 1661.52, 2766.96, 3867.60
     - 260.82
     - the partitions' ``core_clk`` pins, at x = 554.40, 1658.88, 2763.36
       and 3867.84 on their south edges

The trunk's nets follow a rule of twice the default width and spacing on
Metal2 to Metal5 (0.4 and 0.42 um). After the last routing round,
flow/scripts/trunk_tapers.tcl gives each tapered piece at a pin that width
where the spacing allows. In run 19 eleven pieces stay at the default
width, none longer than 1.04 um: the entries into the four partitions' pins
(that of ``u_cam_e`` in three pieces), two at the port, one at each input
of the first repeater and the first delay cell, and 0.11 um of the west
pair's net beside a VDD strap.

The core clock reaches 15,810 clock pins across both levels, 15,754 of
them on the flops of the top and the partitions and 56 on the 18 macros.
Its insertion at the flops from the ``core_clk`` pin, taken as the mean of
early and late arrival at each pin, is as follows in run 19's flat timing
of the func mode.

=================  ==========  ==========  ==========  ==========
corner             least (ns)  mean (ns)   most (ns)   skew (ns)
=================  ==========  ==========  ==========  ==========
slow_1p08V_125C    2.393       2.496       2.714       0.321
typ_1p20V_25C      1.585       1.651       1.774       0.189
fast_1p32V_m40C    1.122       1.168       1.231       0.109
=================  ==========  ==========  ==========  ==========

The figures are taken over the flop clock pins of
build/flat_timing/func/<corner>/clock_pins.tsv, and the most agrees with
build/flat_timing/flat_timing.txt. The banks' clock pins in the partitions
are fed from higher up the tree, so by design they arrive ahead of the
flops (from 2.131 ns slow and 1.018 ns fast). Over all pins,
flat_timing.txt therefore gives a least of 2.131, 1.422 and 1.018 ns and a
skew of 0.583, 0.352 and 0.213 ns at the slow, typical and fast corners.
For balancing, the chip should treat the ``core_clk`` pin as a sink with
the flops' mean insertion (2.496 ns slow, 1.168 ns fast).

The port budgets below count from the mean clock arrival at the block's
registers (constraints/ovf_top/ports.sdc). The flat timing takes that mean
over both levels, as in the table. The block's own sign-off and the SDC of
its views see the partitions as timing models and take the mean over the
top's 2,982 flops, which the same files put at 2.611 ns slow and 1.186 ns
fast. The top's tree is balanced to the partitions at the fast corner, where
the top's flops come 0.02 ns after the partitions'. At the slow corner they
come 0.14 ns after them (2.611 against 2.470 ns). A chip register balanced
to the mean insertion therefore sees the budgets as written, to within
those differences.

The camera, APB and TAP clocks were not measured in this way. In
sign-off's constraints the camera ports have no reference register in the
top (their registers are inside the partitions), so their budgets count
from the clock edge at the pin.

Port budgets
~~~~~~~~~~~~

An input figure is the time that the chip's side may use from its launching
edge to the pin, and an output figure the time that it needs from the pin
to its capturing edge. Every minimum delay is 0 ns. The budgets assume a
driver no weaker than ``sg13g2_buf_4`` at every input and a load of at most
10 fF at every output.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - ports
     - clock
     - func and mbist, in / out (ns)
     - shift and capture, in / out (ns)
   * - ``hgt_*``
     - ``core_clk``
     - 3.5 / 3.5
     - 3.5 / 3.5
   * - ``fus_*``
     - ``core_clk``
     - out 4.3
     - out 4.3
   * - ``cam_X_*``
     - ``cam_X_clk``
     - 4.5 / 4.5
     - 4.5 / 4.5
   * - ``apb_*``
     - ``apb_pclk``
     - 10 / 10
     - 10 / 10
   * - ``tap_tms``, ``tap_tdi`` / ``tap_tdo``
     - ``tap_tck``
     - 10 / 10
     - 10 / 10
   * - ``scan_in``, ``scan_out`` 0 to 4, 6 to 10, 12 to 16, 18 to 22,
       24 to 27
     - ``core_clk``
     - 2.17 / 2.17
     - 10 / 10
   * - ``scan_in``, ``scan_out`` 5, 11, 17, 23
     - ``cam_X_clk``
     - 2.5 / 2.5
     - 10 / 10
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``apb_pclk``
     - 5 / 5
     - 10 / 10

The functional budgets are the specification's
(signoff/ovf_top.limits.toml), and the shift and capture modes keep them. The TAP and
scan budgets, like the TAP clock's 40 ns, are our choice
(signoff/ovf_top.toml). All of them are applied in
constraints/ovf_top/ports.sdc. A scan port gets a quarter of its chain's
clock period.
``tap_tdo`` changes on the falling edge of ``tap_tck``, and its budget
counts to the next rising edge.

``test_mode`` and ``scan_en`` are constant in every mode, and the resets
have no budget, since they may change at any time.

Resets
------

Every reset is active low, asserted asynchronously in its own domain and
released through a two-flop synchronizer (rtl/ovf_rst_sync.sv) in each
domain that it resets. In a partner domain of a crossing it clears the
registers that send to its own domain at once, and the rest of that side in
step with the partner's clock, two edges after the pin falls and until three
edges after it rises (rtl/ovf_rst_step.sv). The chip may assert and release
them asynchronously to every clock.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - reset
     - resets
     - first access after release
   * - ``core_rst_n``
     - the datapath, windows, coefficients, registers and BIST controller
       in the top and the partitions, and with ``tap_trst_n`` the crossing
       between the TAP and the core clock
     - ``hgt_ready`` can rise 3 core cycles after the release
   * - ``cam_X_rst_n``
     - camera X's link and both sides of its crossing in the partition
     - ``cam_X_ready`` rises within 12 ``cam_X_clk`` cycles after the
       later of this reset and ``core_rst_n``
   * - ``apb_presetn``
     - the APB side of the register crossing (registers keep their
       values)
     - an access that starts 3 or more ``apb_pclk`` cycles after the later
       of this reset and ``core_rst_n`` completes normally
   * - ``tap_trst_n``
     - the TAP, and a running BIST is aborted. ``DONE`` and ``FAIL`` are
       cleared, also after a finished run
     - the TAP leaves Test-Logic-Reset from the third rising edge of
       ``tap_tck``, with ``tap_tms`` high until then

Each reset must be held low for at least 160 ns, and for at least 4 cycles
of every running clock that shares a crossing with it. The 160 ns is 4
cycles of ``tap_tck`` at 40 ns. A slower TAP clock lengthens the minimum to
4 of its cycles. The testbench applies exactly 160 ns to each reset alone
in mid-traffic (``+test=resets``) and places camera resets of that length
in each of 12 core cycles after a marker handshake (``+test=sweep``). The
netlist BIST holds every reset for 160 ns (tests/bist). A reset that comes
while a partner clock is stopped is kept and applied to that side at the
clock's first two edges.

With ``test_mode`` at 1 the synchronizers are bypassed and each reset pin
reaches its registers directly, so every reset must be held high while the
chains shift.

Test access
-----------

Scan
~~~~

Every flop of the core, camera and APB domains is a mux-D scan flop, and
the TAP's flops are on no chain. There are 29 chains, each in one clock
domain, which the top brings to ``scan_in[k]`` and ``scan_out[k]``. No
chain is inverted. The lengths were traced on run 19's final netlists
(``make scan-shift-top``, build/tests/scan/top/chains.rpt).

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - chains
     - instance
     - clock
     - flops
   * - 0 to 5
     - ``u_cam_n``
     - 0 to 4 ``core_clk``, 5 ``cam_n_clk``
     - 638, 639, 638, 639, 639, 290
   * - 6 to 11
     - ``u_cam_e``
     - 6 to 10 ``core_clk``, 11 ``cam_e_clk``
     - as chains 0 to 5
   * - 12 to 17
     - ``u_cam_s``
     - 12 to 16 ``core_clk``, 17 ``cam_s_clk``
     - as chains 0 to 5
   * - 18 to 23
     - ``u_cam_w``
     - 18 to 22 ``core_clk``, 23 ``cam_w_clk``
     - as chains 0 to 5
   * - 24 to 27
     - top
     - ``core_clk``
     - 745, 746, 745, 746
   * - 28
     - top
     - ``apb_pclk``
     - 96

The chains hold 17,010 flops. Shift runs at 25 MHz (40 ns on every clock)
with ``test_mode`` and ``scan_en`` at 1. ``test_mode`` bypasses the reset
synchronizers and opens the clock gates, and ``scan_en`` selects the scan
input of every flop. A load of the longest chain takes 746 cycles, 29.8 us.
For the capture, ``scan_en`` falls with the clocks stopped, and the tester
pulses ``core_clk``, then each camera clock in turn, then ``apb_pclk``, one
pulse each and at least 40 ns apart, with ``tap_tck`` still and every reset
held high. ``test_mode`` stays at 1, so the clock gates stay open and the
reset synchronizers bypassed. The ``capture`` constraints time every clock at
40 ns, and a path between two clocks keeps the one-core-period bound that
every crossing has, since no pulse both launches and captures it. The
patterns must be generated for this order of pulses.
The shift simulation on run 19's final netlists drove every
clock, ``tap_tck`` included, from one 40 ns clock in phase, with
``tap_tms`` at 1, and changed ``scan_in`` and read ``scan_out`` at the
falling edge. It shifts zeros through every chain before the stream,
because the APB crossing's held request and the register response have no
reset and are unknown until loaded, so the first unload after power-up can
carry unknowns. It passed (``SCAN PASS: 29 chains of 96 to 746 flops,
28114 bits out as shifted in over 1556 cycles, none unknown``). In
functional use both pins are held at 0.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. Test-Logic-Reset selects ``IDCODE`` and Capture-IR
loads 0001. Data registers shift least significant bit first.

===========  ===========  ======  ============================================
instruction  code         DR      use
===========  ===========  ======  ============================================
IDCODE       0001         32      0x10F50001 (release 2.0: 0x00F50001)
BIST_CTRL    1000         2       bit 0 START, bit 1 ABORT, at Update-DR;
                                  Capture-DR loads {RUNNING, DONE}
BIST_STATUS  1001         20      bit 0 DONE, bit 1 RUNNING, bits 19:2
                                  FAIL[17:0]
BYPASS       1111, other  1       captures 0
===========  ===========  ======  ============================================

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 18 macros in parallel at the core clock, so
``core_clk`` must run at its functional rate, in the mbist mode. Every
camera clock must run, or that camera must be held in reset, because the
controller waits for each camera to stop its link. Each partition answers
on ``bist_quiesce_ack``, which the top registers, one flop a partition,
before the four are joined. The controller raises the macros' BIST enables
on the core edge after all four flops hold 1, one core cycle later than in
release 1.1 (doc/interface.rst gives the cycles). The height input is held
and any strip in progress is abandoned. The sequence of tests/bist, which a
tester can follow, is:

1. Hold every reset low for 160 ns with the clocks running, then release
   them and keep ``tap_tms`` high for 3 rising edges of ``tap_tck``.
2. Go to Run-Test/Idle, load ``BIST_CTRL`` (IR 1000) and shift DR 01
   (START).
3. Load ``BIST_STATUS`` (IR 1001) and capture it every few microseconds.
   A run takes about 90 us (specification), and run 19's netlist
   simulation saw ``DONE`` first at its capture 96.4 us after START, the
   captures being 5 us apart.
4. The run passes when ``DONE`` is 1, ``RUNNING`` 0 and ``FAIL`` 0. A TAP
   or core reset clears the result, so read it before any.

``FAIL`` bit 4p + b is bank b of partition p, and bits 16 and 17 are the
line buffers.

=========  ==========  ==========  ==========  ==========
partition  bank_e0     bank_e1     bank_o0     bank_o1
=========  ==========  ==========  ==========  ==========
u_cam_n    0           1           2           3
u_cam_e    4           5           6           7
u_cam_s    8           9           10          11
u_cam_w    12          13          14          15
=========  ==========  ==========  ==========  ==========

On run 19's final netlist the BIST read ``FAIL`` 0x00000, and with a
cell stuck at 1 planted in ``u_cam_s`` bank o0 (address 165, bit 13) it
read 0x00400 (bit 10). During a run the ``BIST`` bit of the ``STATUS``
register is 1.
``tap_trst_n``, ABORT or ``core_rst_n`` ends a run.

Views and constraints
---------------------

``make views`` writes the views of both levels into
``build/views/ovf_top/`` and ``build/views/ovf_cam/`` from the files that
the sign-off runs read, and lists them with their SHA-256 in
``build/views/MANIFEST.txt`` (44 files in run 20). The corners are
slow_1p08V_125C (slow), typ_1p20V_25C (typ) and fast_1p32V_m40C (fast).
The line buffer's fast Liberty is the kit's at -55 °C, since the kit has
none at -40 °C.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in build/views/ovf_top/
     - use
   * - ``ovf_top.gds``
     - the whole layout with the partitions and macros, for the chip's
       GDS merge
   * - ``ovf_top.lef``
     - outline, pins, obstructions and antenna data, for floorplan,
       placement and routing
   * - ``ovf_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner, for the chip's timing with the block
       as a black box in every mode
   * - ``ovf_top.v``
     - netlist without supply pins, for flat timing and simulation
       (with ``ovf_cam.v`` of the partition's views)
   * - ``ovf_top.pg.v``
     - netlist with supply pins, for LVS
   * - ``ovf_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of each corner, for flat timing
   * - ``ovf_top_<mode>_<corner>.sdc``
     - the block's constraints for one mode at one corner, with the port
       budgets tied to their reference registers, for flat timing

The Liberty views are written from the layout's constraints, in which
``test_mode`` and ``scan_en`` are free, so one model a corner serves all
four modes. Each corner's model is written in a session of its own, on
sign-off's extraction of the routed level: the kit's rules with sign-off's
via resistances, and the capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off scales it. The partition's views, which
the top's own sign-off reads, are made the same way. The mode is then set by the chip's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 34 30

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - SDC
   * - func
     - 0
     - 0
     - 8.68, 10, 20 and 40 ns
     - constraints/ovf_top/func.sdc, ``ovf_top_func_<corner>.sdc``
   * - shift
     - 1
     - 1
     - every clock at 40 ns
     - constraints/ovf_top/shift.sdc, ``ovf_top_shift_<corner>.sdc``
   * - mbist
     - 0
     - 0
     - as func
     - constraints/ovf_top/mbist.sdc (the func constraints),
       ``ovf_top_mbist_<corner>.sdc``
   * - capture
     - 1
     - 0
     - every clock at 40 ns, pulsed one domain at a time
     - constraints/ovf_top/capture.sdc, ``ovf_top_capture_<corner>.sdc``

constraints/ovf_top/flow.sdc is the layout's and is not meant for the chip.

Fill
----

The block is delivered filled to the kit's density rules, and the chip
needs no fill inside its outline. Each level is filled on its own in the
flow. Metal fill is in the databases and DEFs that sign-off read, decap
cells fill the rows' gaps before the fill cells, and Activ filler is in the
GDS alone, outside the rows and macros. The partitions fill Metal1 to
TopMetal1, and TopMetal2 only in lanes between the top's straps, which
their LEF obstructs lane by lane. The top fills every layer outside the
partitions. No no-fill mark is drawn. Fill keeps 0.42 um (Metal1 to
Metal5) and 4.9 um (TopMetal1 and TopMetal2) from other metal, except the
partitions' TopMetal2 fill, which keeps 3 um from the top's straps. Every
fill shape of the top, and the partitions' fill of Metal1 to TopMetal1,
lies inside the rows' area of its level, at least 17.76 um inside the
outline. The partitions' TopMetal2 fill keeps 3 um inside their outlines.
The chip's own fill and wires may therefore come up to the outline at the
kit's spacing.

The densities below are from the kit's density deck as sign-off ran it
(``density = true``), before fill on the release 1.0 layout and after fill
on the partition of run 17 and the top of run 19 (density.log in
build/signoff/full_cam/drc and build/signoff/full_top/drc). The global
rules are 35% to 55% on Activ, at least 15% on GatPoly, 35% to 60% on
Metal1 to Metal5 and 25% to 70% on TopMetal1 and TopMetal2. Any 800 um
window must hold 25% to 65% of Activ and 25% to 75% of each of Metal1 to
Metal5. Before fill the deck reported the windows below 25% (least shown).
After fill it reported none on either level.

.. list-table:: Density in percent, global (least window below 25%), from the kit's density deck
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - ovf_cam before
     - ovf_top before
     - ovf_cam after
     - ovf_top after
   * - Activ
     - 30.13
     - 28.94
     - 41.26
     - 40.98
   * - GatPoly
     - 19.13
     - 18.88
     - 26.05
     - 25.69
   * - Metal1
     - 24.73 (21.89)
     - 23.41 (19.22)
     - 39.65
     - 39.10
   * - Metal2
     - 14.66 (9.66)
     - 13.01 (4.58)
     - 42.49
     - 41.56
   * - Metal3
     - 18.47 (13.51)
     - 16.80 (6.97)
     - 42.14
     - 40.87
   * - Metal4
     - 16.27 (9.23)
     - 14.25 (3.23)
     - 47.17
     - 46.38
   * - Metal5
     - 15.40 (13.09)
     - 14.22 (8.35)
     - 49.00
     - 46.23
   * - TopMetal1
     - 9.92
     - 11.03
     - 48.46
     - 47.81
   * - TopMetal2
     - 0.00
     - 30.18
     - 37.66
     - 61.98

Sign-off's extraction does not see the fill, so the signed-off timing,
power and drop are those of the layout without it. ``make fill-bound``
times each level once with every fill shape as grounded metal, an upper
bound on its capacitance, and both levels meet it.

============================  ==================  ============
slack (ns)                    partition (run 17)  top (run 19)
============================  ==================  ============
setup (slow), without fill    +0.781              +0.418
setup (slow), grounded fill   +0.555              +0.235
hold (fast), without fill     +0.109              +0.071
hold (fast), grounded fill    +0.112              +0.087
============================  ==================  ============

The top's worst path with the fill runs from
``u_normal.normal_z_pipe[122]`` to ``u_weight.dot[55]`` and loses 0.232 ns
of its 0.467 ns. The top holds its setup because its repair after routing
keeps a share of each wire's capacitance for fill, enough for grounded fill
on top of the slow corner's wire capacitance. Hold gets no worse on either
level (doc/plan.rst, Fill). The views carry the timing without fill, and
real fill adds less than the grounded bound.

Antenna
-------

Sign-off adds the metal that each partition input carries inside the
partition (from its LEF) to the top's wire, and without protection a scan
input of ``u_cam_w`` read a ratio of 335 against 200 in run 06. A diode
(``sg13g2_antennanp``) now stands beside each of the 716 inputs of the four
partitions other than ``core_clk``, on the pin's net
(flow/scripts/partition_diodes.tcl).
In run 19's layout the router added 127 more diodes and some jumpers, and
the signed-off top has no antenna violation.

The top's ports have no diode of their own, except 22 inputs where the
router put one (``hgt_strip[0:1]``, eight ``hgt_data`` bits and twelve
``scan_in`` bits). The camera
clock ports lead straight to the partitions' ``cam_clk`` pins and share
their diodes. The LEF
gives each pin its antenna data (gate area, partial metal and cut area,
and the diffusion area of outputs). The chip's antenna check must read it,
and the chip must protect its own wires into the block's inputs, since the
block's check saw those inputs as ending at the pin.

Not signed off or not checked
-----------------------------

* Sign-off's extraction does not see the metal fill, so timing, drop and
  current density were signed off without it. Its effect on timing is
  bounded once with the fill grounded, and both levels meet that bound
  (see Fill). Drop and current density are not bounded, though fill
  carries no current.
* The kit's extra DRC rules are left out of the sign-off, as its release
  bars leave them out at this size. Run alone on run 17's filled GDS of
  the partition, they found nothing, the latch-up rules LU.c and LU.c1
  included (1,046 s). Run alone on the top's filled GDS of release 2.2
  (run 21, two jobs at once, 5,126 s), sign-off's ``drc`` passed with 0
  markers counted, the latch-up rules LU.a to LU.d1 included. The top's
  run reads each partition as a black box, which the partition's own run
  covers; its report's one marker, M4.d on a via landing inside
  ``u_cam_e``, is an edge shape of that black box cut off from its wire,
  and sign-off does not count it. With sign-off's default job count the
  top's run ran out of memory on this machine (run 19).
* The drop solver joins each cell's supply pin to the grid under it by
  links of 1 mOhm, which bridge the Metal1 rails along rows of abutted
  cells. Its drop figures therefore leave out the rails' own drop between
  their via stacks, at most 0.85 mV (the partition's VDD in run 17, and
  0.83 mV at the top in run 19) at 1.25 times the workload on the project's
  line model of the rails, and the project judges Metal1 current density on
  that model rather than on the solver's rail currents (checks/README.rst).
* The block was never checked in a chip, for DRC at its edges, antenna on
  the chip's wires or drop through the chip's grid.
* Flat hold at the fast corner is +0.053 ns in run 19. In run 07 the four
  partition clock pins arrived within 8 ps of each other, although the
  trunk's branches were not of equal length. Nor are they in run 19, where
  the nets of the trunk's west half, from the split to the buffers of
  ``u_cam_n`` and ``u_cam_e``, are 2,496 um long and those of its east
  half 2,602 um. In run 19 the mean arrivals at the four partitions' flops
  lie within 37 ps of each other at the slow corner and 26 ps at the fast
  corner.
* Insertion delays are given for the core clock only.
* Capture is timed, but the scan check simulates shift alone with the TAP
  in Test-Logic-Reset, and no capture pattern was simulated.
* The BIST's timing into and out of the macros rests on static timing, as
  the netlist BIST ran in zero delay.
