Jonquil-OVF specification
=========================

Jonquil-OVF fuses four oblique camera views onto the height map of the
profilometry block. For every height pixel each camera partition intersects its
camera ray with the surface, reads a 2x2 footprint from a 16-row window of its
camera image and interpolates one sample. The top derives the surface normal
from three height rows, weights each camera by how squarely it faces the
surface and by sample validity, and blends the four samples into a fused
intensity and a weight sum.

The block is built in IHP SG13G2 at two levels. The partition ``ovf_cam`` is
hardened once and placed four times (``u_cam_n``, ``u_cam_e``, ``u_cam_s``,
``u_cam_w``, west to east). The top ``ovf_top`` holds the height path, the
blend, the registers and the test logic. Ports and registers are specified in
the interface document (Jonquil-OVF interface). This document gives the
function, its arithmetic to the bit, the protocols between the units, and the
physical plan.

The size parameter is ``COEF_SETS``, the coefficient sets per camera (1 to 3).
It is a parameter of ``ovf_cam`` with its default used at the top. It is 1,
the value nearest the planned 18,000 cells a partition at the first
synthesis (runs/01_first_synthesis.rst); the partition still came to about
26,800 cells.

Rates and latency
-----------------

========================  ===================================================
item                      value
========================  ===================================================
core clock                8.68 ns (115.2 MHz), 288 cycles per height row at
                          400,000 rows/s
height row                256 pixels on 256 consecutive cycles, then idle
                          cycles (32 at the line rate)
fused output              256 pixels per row on consecutive cycles,
                          102.4 Mpixel/s averaged over rows
camera row                64 beats of 4 pixels, 640 ns at 100 MHz
pipeline                  44 cycles from the arrival of pixel (x, y+1) to the
                          fused result of (x, y)
latency                   at most 336 cycles from a pixel's accepting
                          handshake to its fused result, at a row pitch of
                          at most 292 cycles
========================  ===================================================

The 44 pipeline cycles are split as: height input and line buffers 4, feed
to the partitions 2, partition 24, return 2, weights, blend and output 12.
A pixel of row y waits one row pitch for row y+1, since the normal needs
its lower neighbour, so at the line rate the latency is 288 + 44 = 332
cycles. The last row of a strip is fed by a flush right after the strip's
last pixel, so its pixels wait 256 + 44 = 300 cycles.

Between strips the top holds the next strip's first pixel for about 1,320
cycles after the previous strip's last pixel: 256 for the flush, then about
1,060 while each camera writes 14 more rows of its next strip at the link's
full rate (the window can take only one row of the next strip before the old
strip's last row has been read). The 102.4 Mpixel/s is the rate within the
rows of a strip. A source that must keep 400,000 rows/s across strips needs
N of at least 42 and a buffer of about 5 rows.

Height stream
-------------

A strip is N rows of 256 heights (1 <= N <= 4096; a longer strip is a source
error). The source marks the
first pixel of a strip with ``hgt_first`` and the last with ``hgt_last``, and
gives the strip a 2-bit number ``hgt_strip`` (valid with ``hgt_first``)
that increments by one from strip to strip. The camera sources number their
strips the same way on ``cam_X_strip``. Within a strip the source presents
each row's 256 pixels on consecutive cycles and the top never lowers
``hgt_ready`` there, so the x position of a pixel is its count within the row.

``hgt_ready`` is low in four cases:

* while the core is in reset or memory BIST is entered, running or left;
* while the flush of a strip's last row runs (256 cycles after ``hgt_last``);
* at a strip's first pixel, until every enabled camera is primed for the
  strip or is known not to be (see Strip start);
* never otherwise.

After a core reset or a BIST run the top accepts and discards pixels until a
pixel with ``hgt_first``. ``hgt_first`` anywhere inside a running strip, in a
row or between rows, abandons that strip: rows already fed complete, a row
being fed gives only its pixels fed before ``hgt_first``, and rows not yet fed
are never output. The new strip then starts as usual. ``hgt_last`` must
come with the 256th pixel of a row; otherwise the output is undefined until
the next ``hgt_first``.

Feed and line buffers
~~~~~~~~~~~~~~~~~~~~~

Two line buffers hold rows y and y-1. When pixel (x, y+1) arrives, both
buffers are read at x, the pixel (x, y) with its row markers is fed to the
four partitions, and h(x, y+1) is written into the buffer of row y-1 one
cycle after that buffer's read. The buffers then swap roles at the end of the
row. Row 0 of a strip is fed while row 1 arrives. After ``hgt_last`` the top
feeds row N-1 by itself, one pixel per cycle starting the cycle after
``hgt_last`` was accepted.

Edges are replicated: h(-1, y) = h(0, y), h(256, y) = h(255, y),
h(x, -1) = h(x, 0) and h(x, N) = h(x, N-1).

Partition arithmetic
--------------------

Every product and sum below is exact in integers unless a shift or clamp is
written. ``>>`` on a signed value is an arithmetic shift (floor). For a fed
pixel the partition knows x (0 to 255), y (the row within the strip, 0 to
N-1) and the height h (16-bit unsigned).

Span select
~~~~~~~~~~~

Each coefficient set j has a span ``lo_j`` to ``hi_j`` (8-bit, inclusive).
The pixel uses the lowest j whose span contains x. If no span contains x the
sample is invalid and the arithmetic below runs on set 0.

Depth products
~~~~~~~~~~~~~~

Set j holds a 3x4 projective matrix, row i = 0 (U), 1 (V), 2 (W):

=============  ====================  ====================
coefficient    width                 multiplies
=============  ====================  ====================
m[i][0]        20-bit signed         x
m[i][1]        20-bit signed         y
m[i][2]        16-bit signed         h
m[i][3]        32-bit signed         1
=============  ====================  ====================

The three depth products are

``P_i = m[i][0]*x + m[i][1]*y + m[i][2]*h + m[i][3]``

which fit in 34 bits signed. They are at a scale of 2^-16, so the camera
column is u = P_0 / P_2 and the window row is v = P_1 / P_2. Because a
projective matrix can be scaled freely, software scales it so that W = P_2 /
2^16 lies in [1, 2) wherever the camera sees the strip. The sample is invalid
unless ``2^16 <= P_2 < 2^17``.

Only the height terms ``m[i][2]*h`` are multiplied. The fed pixels of a row
have x from 0 to 255 in order, and y counts the rows of the strip from 0, so
the x and y terms are stepped along the raster instead. For each set j and
row i, one register holds ``m[i][0]*x``: it is cleared by a pixel at x = 0
and grows by ``m[i][0]`` with every other fed pixel. A second register holds
``m[i][1]*y + m[i][3]``: it is loaded with ``m[i][3]`` by the pixel at (0, 0)
and grows by ``m[i][1]`` with the first pixel of every later row. Every set
steps with every fed pixel, whichever set the pixel selects, so the cost
grows with ``COEF_SETS``. The steps use the sets in force after the edge
that takes the pixel into p0's register stage, as the span select does, so
a commit copied with a strip's first pixel gives the whole strip the new
sets. Example: with ``m[0][0] = 3``, ``m[0][1] = -2`` and ``m[0][3] = 100``,
pixel (2, 1) finds 6 in the x register and 98 in the row register. The
registers are exact only because the top feeds in raster order and a commit
is copied only with a first pixel or while no strip is in progress. A formal
proof (``make formal``) shows that both hold for every feed the top can
produce and that the sums equal the products of release 1.1 at every fed
pixel.

Reciprocal
~~~~~~~~~~

With D = P_2 (17 bits, leading one at bit 16):

* ``idx = D[15:9]`` (7 bits);
* ``r0 = SEED[idx]`` with ``SEED[k] = (2^25 + 128 + k) div (257 + 2k)``,
  the rounded value of 2^17 over the middle of the index interval
  (130562 at k = 0, 65664 at k = 127);
* ``e = (D * r0) >> 16``;
* ``t = 2^18 - e``;
* ``r1 = (r0 * t) >> 17``.

r1 is at most 2^17 and stands for 1 / W at a scale of 2^-17.

Coordinate products
~~~~~~~~~~~~~~~~~~~

``U8 = P_0 >> 8`` and ``V8 = P_1 >> 8``. The sample is invalid unless both lie
in [-2^17, 2^17); the products use their low 18 bits.

* ``u6 = (U8 * r1) >> 19`` and ``v6 = (V8 * r1) >> 19``, at a scale of 2^-6;
* ``u0 = u6 >> 6``, ``fu = u6 & 63``, ``v0 = v6 >> 6``, ``fv = v6 & 63``.

The footprint is valid when ``0 <= u0 <= 254`` and ``0 <= v0 <= 13``.

Validity
~~~~~~~~

``smp_ok`` is 1 when the camera is in sync for the row (Window protocol), the
span, W, U8 and V8 checks pass and the footprint is valid. An invalid
footprint reads no bank (B_MEN low), and ``smp_value`` is 0 whenever
``smp_ok`` is 0.

Gather
~~~~~~

Window row v of the fed row is camera count ``head + v``, where ``head`` is
the count of the camera row with the same number as the fed row (Window
protocol). Its slot is ``s = (head + v) mod 16``. Bank ``(p, c)`` holds the
slots of parity p (bank ``e`` for p = 0, ``o`` for p = 1) and the pixel
columns of parity c. Slot s, column x is word ``(s >> 1) * 64 + (x >> 2)``,
half ``(x >> 1) & 1`` (half 0 in bits 15:0).

The footprint reads rows v0 (top) and v0 + 1 (bottom), whose slots have
opposite parity, and columns u0 and u0 + 1, which also have opposite parity.
Each bank is read once, at its own address. The four pixels are ordered as
p00 = (u0, top), p01 = (u0+1, top), p10 = (u0, bottom), p11 = (u0+1,
bottom), whichever banks they came from.

Example: head = 7, v0 = 2, u0 = 13. The top row is slot 9 (odd bank, slot
pair 4), the bottom row slot 10 (even bank, slot pair 5). Column 13 is in
the odd-column banks, word x>>2 = 3, half 0; column 14 is in the
even-column banks, word 3, half 1. So ``bank_o1`` reads word 259 for p00,
``bank_o0`` word 259 for p01, ``bank_e1`` word 323 for p10 and ``bank_e0``
word 323 for p11.

Interpolation
~~~~~~~~~~~~~

``lerp(a, b, f) = a + (((b - a) * f + 32) >> 6)``, with b - a signed and f
from 0 to 63. The result lies between a and b.

* ``top = lerp(p00, p01, fu)``;
* ``bottom = lerp(p10, p11, fu)``;
* ``smp_value = lerp(top, bottom, fv)``.

Partition timing
~~~~~~~~~~~~~~~~

If ``pix_valid`` is high in cycle n, the pixel's ``smp_valid``, ``smp_value``
and ``smp_ok`` are presented in cycle n + 24. The bank read is one cycle from
the address register to the data register.

The top is signed off with each partition seen through its Liberty view, so
that view must time the paths across the partition's pins as the flat netlist
does. Both views are written from sign-off's extraction of the routed
partition, one corner a session, with sign-off's via resistances and its
capacitance scale (1.12 at the slow corner, 0.88 at the fast one).
``make boundary-timing`` compares them. In func mode it finds the worst slack
through each pin group of each partition, setup at the slow corner and hold at
the fast one, once with the partition as its Liberty model and once on the
flat netlist with both levels' SPEFs. A port budget counts from a register
near its clock's mean arrival, and the two views pick different registers, so
that register's arrival and the path's clock reconvergence credit against it
are taken out of a port path's slack before the two are compared. Flat, the
reference is often a register inside the partition whose tree the launching
register shares, which gave that partition 0.17 ns more credit than the
liberty view's reference at the top (run 13). The Liberty slack must lie
within 0.30 ns of the flat slack for setup and within 0.10 ns for hold.

Some difference is built into the method. The derates act on whole Liberty
arcs in one view and on each cell of the partition's own tree in the other,
the model's tables are read at the clock pin's slew, and pessimism removal
stops at the model's pins. On the layout before fill these came to at most
0.06 ns at setup and 0.02 ns at hold. Before the change after
freeze 2.0 the largest difference was on the top's gate that joined the four
partitions' ``bist_quiesce_ack``, where flat timing saw the inputs switch
together (0.24 ns at the slow corner, 0.098 ns at the fast one), which the
Liberty view cannot see. Each acknowledge now ends at a register of its
own at the top. In run 13 the largest setup difference is 0.18 to 0.22 ns
on the partitions' outputs, where the Liberty view reads less slack. The
router's extraction, from which the views are written, reads 11.8% more
wire capacitance than sign-off's on the same partition layout. With the
views' SPEF in place of sign-off's, flat timing of u_cam_w's scan output
matches the Liberty view to 0.001 ns. Which of the extractors' settings
gives the difference was not found. The reset pins are judged one way only. Their
Liberty arcs count the partition's own clock tree under a bound that ignores
clock latency, so the Liberty view reads about 0.9 ns less slack there, and
only an optimistic Liberty view fails.

Top arithmetic
--------------

The weights only scale the blend, so the normal and the weights are kept to
about ten bits, which is more than the blend needs and keeps the top's
multipliers small. The samples and the blend keep 16 bits.

Normal
~~~~~~

For fed pixel (x, y), with edges replicated:

* ``dx = h(x+1, y) - h(x-1, y)`` and ``dy = h(x, y+1) - h(x, y-1)``
  (17-bit signed), and S, the register ``NORM_S`` (twice the pixel pitch in
  height units, 16-bit unsigned);
* ``a = max(|dx|, |dy|, S)`` and ``sh = max(0, L - 10)``, where L is the
  number of bits of a (0 for a = 0);
* ``dxs = dx >> sh``, ``dys = dy >> sh``, ``ss = S >> sh``, so that each lies
  in [-1024, 1023];
* ``q = dxs^2 + dys^2 + ss^2`` (22 bits).

If q = 0 every weight of the pixel is 0. Otherwise the reciprocal square root
is found from a normalized q:

* k is the largest integer from 0 to 10 with ``q * 4^k < 2^22``, and
  ``qn = q * 4^k``;
* ``m = qn >> 8`` (14 bits, from 2^12 to 2^14 - 1, standing for
  M = m / 2^12 in [1, 4));
* ``idx = m >> 7`` (32 to 127) and
  ``r0 = RSEED[idx] = floor(2^15 / sqrt(2*idx + 1) + 0.5)`` (4064 at idx = 32,
  2052 at idx = 127);
* ``s = (r0 * r0) >> 12``, ``p = (m * s) >> 12``, ``t = 3 * 2^12 - p``,
  ``r1 = (r0 * t) >> 13``.

r1 stands for 1 / sqrt(M) at a scale of 2^-12 and is at most 4095, and
1 / sqrt(q) is r1 * 2^(k - 22). The normalized normal (-dxs, -dys, ss) /
sqrt(q) is kept in Q0.9, each component clamped to [-511, 511]:

* ``NX = clamp((-dxs * r1) >> (13 - k))``;
* ``NY = clamp((-dys * r1) >> (13 - k))``;
* ``NZ = clamp((ss * r1) >> (13 - k))``.

The normal is computed while the partitions work and is delayed to meet the
samples.

Facing weights
~~~~~~~~~~~~~~

Camera c has a unit view direction (``VIEW_X``, ``VIEW_Y``, ``VIEW_Z``
registers, Q1.14 signed, pointing from the surface to the camera), of which
the top 11 bits are used: ``vx = VIEW_X >> 5`` and so on (Q1.9).

* ``dot_c = NX * vx_c + NY * vy_c + NZ * vz_c``;
* ``w_c = clamp(dot_c >> 8, 0, 1023)`` (Q0.10);
* ``w_c`` is 0 if ``w_c < W_FLOOR`` (the register, Q0.10), and a weight equal
  to the floor is kept;
* ``w_c`` is 0 if the camera's ``smp_ok`` is 0.

The floor is new in release 2.1. A camera that sees the surface at a grazing
angle gets a small weight, and the floor lets software leave such samples
out of the blend. The clamp and the floor share the register stage from the
dot product to the weight, the only place where ``W_FLOOR`` is read, so the
four weights of a pixel always use the same floor value and the floor adds
no cycle. At the reset value 0 no weight lies below the floor, and the
weights are those of release 2.0.

Blend
~~~~~

* ``sw = w_n + w_e + w_s + w_w`` (12 bits);
* ``sv = w_n * s_n + w_e * s_e + w_s * s_s + w_w * s_w`` (28 bits), with s the
  samples;
* ``fus_weight = sw << 4``, the weight sum in Q2.14;
* ``fus_intensity = floor(sv / sw)``, or 0 when sw = 0.

Fused pixels leave in raster order, ``fus_first`` with (0, 0) and
``fus_last`` with (255, N-1) of the strip.

Window protocol
---------------

Each partition keeps a sliding window of its camera image in 16 slots of its
four banks. Slots follow a running row count that no strip resets: the camera
row with count c is in slot c mod 16. Both sides keep 6-bit counts, which
cross between the camera clock and the core clock in Gray code through
two-flop synchronizers:

* ``completed``, kept on the camera side: the count of rows fully written;
* ``released``, kept on the core side: the count of rows that the core no
  longer reads.

Counts are compared by their distance ``d = (a - b) mod 64``. A distance of
at most 16 means that a is d rows ahead of b; a larger one means that a lags
behind b. Every comparison below is of this kind, so ``completed - base >=
15`` means a distance of 15 or 16. A count on one side can lag the other
side's view of it by a few rows, which 5-bit counts would take for a full
window, so the counts have two spare bits.

The camera side writes row ``completed`` only while ``completed`` is less
than 16 rows ahead of ``released``. Each count steps by at most one per cycle
of its own clock, so the Gray code changes one bit at a time, and it steps
toward its target only while the target lies ahead of it.

Camera ingest
~~~~~~~~~~~~~

A camera beat k (pixels 4k to 4k+3, pixel 4k in bits 15:0) writes word
``(s >> 1) * 64 + k`` of both banks of slot parity ``s & 1``: pixels 4k and
4k+2 to the even-column bank, 4k+1 and 4k+3 to the odd-column bank, the lower
pixel in half 0. After beat 63 the row is complete and ``completed``
increments.

A beat with ``cam_X_first`` starts a strip. It is accepted only when no
earlier strip marker is still unacknowledged. On acceptance the camera side
records the marker (``cam_X_strip``, base = ``completed``), sends it to the
core side through a request and acknowledge handshake, and writes the beat as
beat 0 of the strip's first row. A partial row before ``cam_X_first`` is
abandoned. Until the marker is acknowledged the count published to the core
side stops at the marker's base, so the core side never sees a row of the new
strip before it knows where the strip begins. After a reset, a BIST run or
power-up, the camera side accepts and discards beats until ``cam_X_first``.

Markers and strip start
~~~~~~~~~~~~~~~~~~~~~~~

The core side holds one waiting marker (``next``). It takes and acknowledges
a marker from the camera side whenever ``next`` is empty. Because the camera
side sends no marker while one is unacknowledged, a camera that is in sync,
out of sync or disabled is paced alike and never gets more than one strip
ahead of the height stream. While no strip start is pending, a marker in
``next`` for the current strip or the one before it (d = 0 or 3 from the
current strip's number) is dropped at once, so a camera that arrives late for
a strip streams through it (its rows are released as they complete) and is
primed for the next one. A marker two strips on is kept, as in the reset
example below, where the camera restarts at the strip after next. Before the
first strip after a core reset no marker counts as late.

The 2-bit strip numbers are enough because of that pacing. A camera source
must not deliver a strip that the height stream has passed by two strips or
more; it skips to the current one, since numbers would otherwise alias. Nor
may it start a strip more than two strips after the last strip fed, or more
than one after a strip whose first pixel is held.

While a strip start is pending the top presents the strip's number on
``pix_strip`` with ``pix_pend`` high. Against it each partition reports, with
d = (next strip - pending strip) mod 4:

* ``win_ready``: ``next`` holds a marker with d = 0 and the camera has
  completed its first 15 rows (``completed - base >= 15``);
* ``win_ahead``: the camera will not deliver this strip, because ``next``
  holds a marker with d = 1 or because its crossing is in reset or not yet
  live.

A marker with d = 2 or 3 is behind the height stream; the partition drops it
while ``pix_pend`` is high.

The top accepts the strip's first pixel when every enabled camera reports
``win_ready`` or ``win_ahead``, or when ``64 * PRIME_LIMIT`` cycles have passed
since the first pixel was presented. The reports are read from the 16th cycle
of the wait, so with every enabled camera already primed, or none enabled,
the pixel is accepted 17 cycles after it is presented (2 with
``PRIME_LIMIT`` 0). When the strip's first fed pixel
(``pix_first``) reaches a partition, the partition takes its enable
(``cfg_enable``, the ``CAM_EN`` bit) for the whole strip, and the camera is
in sync for the strip if it is enabled and reports ``win_ready`` at that
cycle. A disabled camera's markers follow the same rules as an enabled one's;
it is only never in sync and never waited for. The marker then becomes
the strip's base and ``head = base``. An enabled camera that is not in sync
is marked lost (``win_lost`` for one cycle, sticky in ``STATUS``). A marker
with d = 1 stays in ``next``; any other marker is dropped.

Example (a camera reset near a strip boundary): height strip 5 is feeding its
last row and camera n has sent ``cam_n_first`` of strip 6. The camera is
reset, so both counts and its marker are cleared, and its next start is strip
7. When height strip 6 is pending, camera n reports ``win_ahead`` (d = 1), the
strip starts without it and its samples are invalid for strip 6. Its window
keeps strip 7's rows, and at height strip 7 it is in sync again.

Rows and release
~~~~~~~~~~~~~~~~

At the first pixel of every later fed row f of the strip (x = 0) ``head``
increments, so ``head = base + f``. The camera stays in sync for the row if
rows ``head`` to ``head + 14`` are all complete and all belong to the strip:
``completed - head >= 15`` and, when ``next`` holds a marker,
``next.base - head >= 15`` (distances as above). Otherwise the camera drops out
of sync for the rest of the strip and is marked lost. It never holds the
height input within a strip.

While the camera is in sync, ``released`` follows the reads: when the last
pixel of fed row f has passed the bank read, rows up to ``head`` of that row
are released (``released = base + f + 1``). When the camera is not in sync,
and no pixel of an in-sync row is still before the bank read, ``released``
moves to ``next.base`` if ``next`` holds a marker, and otherwise follows
``completed``, so that surplus rows and rows of an abandoned strip are
released as they complete and never block the camera link. A camera strip
carries N + 14 rows; rows past that are released in the same way, and a
camera that sends fewer drops out of sync at the first row that lacks one.

Example (surplus rows): N = 100, so the camera strip should carry 114 rows,
but camera e sends 131. After the last fed row has been read, ``next`` is
still empty, so ``released`` follows ``completed``. Rows 114 to 130 are
written and released as they complete, the next ``cam_e_first`` is accepted,
and the next strip starts normally.

Example (odd strip length): N = 101 with base 0. The strip's last camera row,
114, is in slot 2. The next strip's row 0 has count 115 and goes to slot 3,
an odd slot, so it cannot overwrite row 114 in the even banks even though
both are even camera rows.

Resets
------

Every clock has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own domain; ``test_mode``
bypasses the reset synchronizers. Each reset is also synchronized into every
domain that shares a crossing with its own, so that both sides of a crossing
see it.

=================  ============================================================
reset              effect of that reset alone
=================  ============================================================
``core_rst_n``     clears the datapath, windows, coefficients, registers and
                   BIST controller; ``hgt_ready`` and every ``cam_X_ready`` low;
                   APB accesses not yet answered end with PSLVERR;
                   afterwards height input is discarded until ``hgt_first``
                   and every camera is out of sync
``cam_X_rst_n``    that camera's link and both sides of its crossing: counts to
                   zero, markers cleared, ``cam_X_ready`` low, camera out of
                   sync until its next ``cam_X_first`` after both sides are out
                   of reset; other cameras and the height path run on
``apb_presetn``    the APB side to idle; a transfer in flight completes or is
                   cancelled on the core side, which never waits for the APB
                   side; registers keep their values
``tap_trst_n``     the TAP to Test-Logic-Reset; a running BIST is aborted and the
                   engine left as after a BIST; ``DONE`` and ``FAIL`` are
                   cleared, also after a finished run
=================  ============================================================

A crossing's two sides start again only when each has seen the other out of
reset: the core side reports itself live only after it has seen the camera
side live and no in-sync pixel is still before its bank read, and the camera
side accepts beats only after it has seen that report. Until then the core
side ignores the read markers of pixels still in flight. Pixels that passed
the row decision before a camera reset keep their validity and are read
before the camera can write again. Each pixel takes the row decision as it
enters the partition, 37 cycles before its fused result is presented, so a
camera reset within a row also invalidates the rest of that row.

Minimum reset length: every reset must be held low for at least 160 ns, which
is 4 cycles of the slowest clock (``tap_tck``, 40 ns), and for at least 4
cycles of every running clock that shares a crossing with it. That covers the
synchronizers of every partner domain and the handshakes. The pipelines are
cleared asynchronously and need no clock cycles.

In a partner domain a reset clears at once only the registers that send to
the resetting domain: the APB request toggle, the core side's acknowledge
toggle, the TAP's START and ABORT toggles and the core side's live report to
a camera. A stopped partner clock (``tap_tck`` is often stopped) still sees
those cleared. The rest of the partner domain's side of a crossing takes the
reset in step with its own clock, two edges after the pin falls, and
releases it three edges after the pin rises. A reset that comes while that
clock is stopped is applied at its first two edges. The registers of that
clock that the reset leaves alone, such as the BIST controller, the register
file's job and the row decision, then never sample a half-cleared crossing,
so a reset near a clock edge can drop a request, an acknowledge or a bank
write but never create, repeat or redirect one. Two rules follow from it.
The request, acknowledge and TAP toggles pass three synchronizer stages, so
that the in-step reset lands before a toggle that the other side's reset
cleared reaches the compare. The camera banks' write address and data are
cleared in step with ``cam_X_clk``, two edges after the write enables, since
the banks sample them until 0.85 ns after each edge.

A reset ends for a port when the port's own domain and the logic behind it
are out of reset: ``hgt_ready`` can rise from 3 core cycles after
``core_rst_n`` rises, an APB access that starts 3 or more ``apb_pclk`` cycles
after the later of ``core_rst_n`` and ``apb_presetn`` rises completes
normally, and ``cam_X_ready`` can rise once the crossing's two sides have
seen each other live, within 12 cycles of ``cam_X_clk`` after the later of the
two resets rises. An access presented earlier is held, and on APB it either
completes normally or ends with PSLVERR.

Memory BIST
-----------

BIST is started through the TAP (``BIST_CTRL``) and runs at the core clock on
all 18 macros in parallel, one access per macro per cycle. Entering and
leaving BIST is a mode change, because the macro datasheet forbids any access
one cycle before and after A_BIST_EN or B_BIST_EN changes, and A_BIST_EN
switches port A's clock between the camera clock and ``core_clk``.

1. ``hgt_ready`` goes low and the strip in progress is abandoned. The
   controller waits 64 cycles for the pipeline to drain.
2. ``bist_quiesce`` is raised to every partition. It clears both sides of the
   camera crossing as a reset does, and the camera side acknowledges with its
   ``ready`` and A_MEN low. The controller waits for the acknowledgement of all
   four cameras, disabled ones too, since their banks are written like the
   others'. A camera in reset acknowledges at once; a camera whose clock is
   stopped must be held in reset.
3. With every MEN low, the BIST enables of all macros are raised, and two idle
   cycles follow.
4. March C- runs with a solid background and then a checkerboard one:
   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). A read
   and the following write of one address are on consecutive cycles. The
   line buffers take part for addresses 0 to 255 only.
5. Two idle cycles, the enables drop, two idle cycles, and the quiesce is
   released. Every camera is out of sync and the top discards height input
   until the next ``hgt_first``.

The data written as value b at address a is, for bit i of the word, b with a
solid background and ``b ^ a[0] ^ (i & 1)`` with the checkerboard one. Each
collar compares every read with the expected word and keeps a sticky fail
bit. A run takes 2 x 5,120 accesses plus entry and exit, about 90 us.

Clocking
--------

=================================  ========  ===========================================
clock (SDC name = port)            period    domain
=================================  ========  ===========================================
``core_clk``                       8.68 ns   datapath, bank read ports, line buffers,
                                             BIST controller and collars
``cam_n_clk`` to ``cam_w_clk``     10 ns     camera link and port A of that partition's
(``cam_clk`` in ``ovf_cam``)                 banks
``apb_pclk``                       20 ns     APB side of the register crossing
``tap_tck``                        40 ns     TAP controller and its data registers
=================================  ========  ===========================================

All clocks are asynchronous to each other. Uncertainty is 0.26 ns for setup and
0.05 ns for hold on every clock in every mode. The modes are ``func``
(``test_mode`` = 0, ``scan_en`` = 0), ``shift`` (every clock at 40 ns,
``test_mode`` = 1, ``scan_en`` = 1), ``capture`` (every clock at 40 ns,
``test_mode`` = 1, ``scan_en`` = 0) and ``mbist`` (as ``func``, with the BIST
controller running). In capture the tester pulses one clock domain at a time
(see Test), so no path between two clocks is launched and captured by the same
pulse. Those paths need no setup or hold relation in capture and keep the
bound that every crossing has in the other modes, one core period counted
without clock latency.

The banks' B_CLK and B_BIST_CLK are one net on ``core_clk``, because the
Liberty times B_DOUT from B_CLK only. A_BIST_CLK is on ``core_clk`` and A_CLK
on the camera clock. Clock to B_DOUT is 6.56 to 6.86 ns at the slow corner
(5.07 ns for a line buffer), so each data register sits within about 100 um
of its B_DOUT pins on a clock branch of the bank's own.

A bank's inputs must hold about 0.4 ns after its clock at the fast corner
(0.38 ns on A_DIN, 0.235 ns on B_ADDR, with 0.05 ns of uncertainty and the
0.1 ns repair margin on top), and a register beside the bank misses that by
some 0.3 ns when both hang on one balanced tree. In the partition the clock
pins of each bank (A_CLK, and B_CLK with B_BIST_CLK and A_BIST_CLK) are
therefore fed from higher up the tree after it is built, through a buffer
of their own, until they lead the clock's mean register arrival by 0.12 ns
at the fast corner, or as far as the tree allows. The read-data registers
stay on the bank's branch, so the read path gains what B_CLK leads, while
setup into the banks keeps over 6 ns.

Clock gates are sg13g2_slgcp_1 behind the ``ovf_clkgate`` wrapper, opened by
``test_mode`` or ``scan_en``. They gate the coefficient registers, which load
only on a configuration write or a commit.

Floorplan
---------

The outline is 2:1. The four partitions sit in a row along the north edge,
west to east ``u_cam_n``, ``u_cam_e``, ``u_cam_s``, ``u_cam_w``, with plain
channels of at most 30 um between them. Each camera link's pins are on the
die's north edge above the partition's link pins. The top's logic is a band
along the south edge, with the height input at its west end, the fused output
at its east end, and APB and test pins on the south edge. ``core_clk``
enters on the west edge just north of the line buffers, within 200 um of
the southwest corner. Four rows between the partitions and the core's north
edge hold the buffers of the camera ports, straight above the partitions'
link pins.

Partition utilization (cells, taps and macros over the core) is 53% on the
routed partition. The banks take 4 x 150,650 = 602,600 um2, so the core area
is the routed cell area plus 602,600 um2, divided by 0.53. The floorplan
script counts each flop at its scan twin's size and adds the share that the
tree and repair added in release 1.1 (13% of the synthesized cells in the
partition, 12% at the top). The kit has no tap cells.

The die's area depends only on the partition's width: four partitions, three
channels of 29.76 um and the margins make the die width, and the die height
is half of it. The partition is therefore made as narrow and tall as the band
under it allows. Its core starts at the bank column's width plus a halo and
widens in steps of a site until the band that the 2:1 top leaves under the
partitions (below the four rows of port buffers) holds the top's logic and
the line buffers. The top's logic is taken from a synthesis of the top with
the partitions as black boxes, and is planned at 45% of the band's area
outside the line buffers and their halos, below the partition's 53% because
the band also carries the core-clock trunk and the feed and sample buses of
all four partitions. The band must also be at least as tall as a line buffer
and its halo (177 um). The top's core holds an even number of rows, so that
the top row's upper rail is VSS, as the grid at the north edge needs.

Release 1.1's outline came from the same rule with a fixed band of about
340 um and is kept in its commit (5e99e98). For release 2.0 the outline is
measured on the first full pass of the frozen RTL (run 11) and then frozen:

==========  ====================  ==============
level       die (um)              area (um2)
==========  ====================  ==============
ovf_cam     1074.72 x 1908.90     2,051,533
ovf_top     4423.68 x 2215.08     9,798,805
==========  ====================  ==============

On the frozen RTL the partition's core is 1039.20 x 1871.10 um, its routed
cells, taps and banks fill 52.83% of it, and the band under the partitions
is 253.26 um against the 246.27 um that the top's logic and line buffers
need (run 11).

The specification's estimate of about 86,000 placed cells stays the
reference. Release 1.1 placed 150,974 cells (31,246 a partition and 25,990
at the top, fill and decap cells aside), and release 2.0 aimed at about
130,000 in all, with each level at least 10% below its release 1.1 count.
The planned size of release 2.0 is its measured count:

==========  ===========  ===========  ===========
level       release 1.1  release 2.0  change
==========  ===========  ===========  ===========
ovf_cam     31,246       23,901       -23.5%
ovf_top     25,990       25,801       -0.7%
die         150,974      121,405      -19.6%
==========  ===========  ===========  ===========

The top misses its aim after three attempts (squarers and multiplier
structure in run 10, then flow settings and the traced causes of added
buffers, both recorded in run 13). About 20,500 of its cells come from synthesis, most of them the
weights' twelve products, the normal's five and the blend's four, at 3.3 to
3.9 cells a partial-product bit in a kit without a full adder. The layout
adds the rest: 716 antenna diodes at the partitions' inputs, about 2,670
buffers for slew, fanout and timing on the reset and scan-enable trees (over
3,000 loads each at a fanout limit of 8) and on the feed and sample buses
across the die, 479 port buffers, 761 hold cells and about 500 clock-tree
cells.

Inside ``ovf_cam`` the banks form a column along the west side in two
face-to-face pairs, so that each channel serves two pin edges: ``bank_e0``
(R0, pins down) over channel A over ``bank_e1`` (MX, pins up), then ``bank_o0``
over channel B over ``bank_o1``. The channels hold each bank's address, data,
write and collar registers. The camera ingest sits along the north edge and
the projection and interpolation in the southern region near the south pins.
The partition routes Metal1 to Metal4, which the banks block, so nothing
crosses a bank. Its grid has Metal1 rails, Metal5 straps over the logic and
across every bank, and TopMetal1 straps that are its supply pins.

In the top the line buffers sit side by side at the west end of the band with
their pins facing north. The feed bus runs east along the band's north side to
each partition's south pins, and the sample buses come back down to the blend
toward the east end. The top routes Metal1 to Metal5, with TopMetal1 and
TopMetal2 for power. Supply enters at six TopMetal2 taps per rail, three on
the north and three on the south edge.

Sign-off takes the activity for power, static drop and current density from
the testbench's workload run, in which all four cameras stream flat out and
the height source runs at the line rate over the two strips of one 48-row
board (workload_a and workload_b). We make the heights a smooth surface (noise
box-blurred three times with a radius of 16 pixels, spanning 3400 LSB) plus a
finer texture (radius 2, spanning 1300 LSB) around 32000, so that the normal
and the facing weights change from pixel to pixel while almost every footprint
stays inside the camera window. Heights spread over the full range would move
footprints out of the window and leave samples invalid. The camera images are
unsmoothed 16-bit noise rescaled to 1500 to 64000, so the camera data toggles
about half its bits from beat to beat, far more than in a real image. We first
used lightly smoothed images (a fine and a medium blurred field, mixed and
rescaled to the same range), and on the run 06 layouts the noise drew 0.35%
more power in the partition and 0.33% more at the top, so the workload now
takes the noise.

Fill
----

Each level is filled on its own to the kit's density rules, so that the chip
needs no fill inside the outline. Metal fill is drawn into the routed
database (flow/scripts/metal_fill.tcl), so that the DEF that sign-off reads
holds it. Metal1 to Metal5 take tiles of 5 x 2 um down to 1 x 1 um, 0.42 um
from other metal and 0.6 um apart (1.2 um on Metal5, where the grid's straps
already cover much of the layer). TopMetal1 and TopMetal2 take tiles of 10 x
10 um and 5 x 5 um, 4.9 um from other metal and 3 um apart. A partition keeps
its filler 0.42 um (3 um on the top metals) inside its outline. The top lays
a 10 um TopMetal2 strap over each of the partition's TopMetal1 supply pins,
so the partition fills TopMetal2 only in the lanes between them, 3 um clear,
and its LEF obstructs TopMetal2 lane by lane. The top fills outside the
partitions on every layer.

The kit's fill cells hold dummy poly, so no Activ filler fits in a row. Decap
cells, half of whose area is Activ, take the gaps in the rows before the fill
cells, and the router runs once more over them. Activ filler (tiles of 3.4 um
at 1.6 um, then strips of 5 x 1 um) goes into the GDS alone, in the open
ground outside the rows and macros, since the database has no Activ layer
(flow/scripts/activ_fill.py). GatPoly needs no filler: the cells' own poly
covers more than the 15% that the deck asks for.

Metal fill and timing
~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed DEF with OpenRCX, which does not see the fill in
the DEF's FILLS section: the same partition DEF with and without that section
gives the same SPEF. Its slack is therefore that of the layout without fill.
We bound what the fill can cost with ``make fill-bound``. Every fill shape is
redrawn as metal of a grounded net, the level is extracted with sign-off's
rules, via resistances and capacitance scale, and it is timed in func mode at
the slow corner (setup) and the fast corner (hold). Grounded fill is the upper
bound on the added capacitance, because floating fill couples through two
capacitances in series. Without the fill, the same check gives sign-off's
slack at every endpoint of both levels.

=========  ===========  =====================  =====================  ===========
level      fill shapes  setup (ns), sign-off   hold (ns), sign-off    clock-net
                        / with fill            / with fill            capacitance
=========  ===========  =====================  =====================  ===========
ovf_cam    471,091      0.705 / 0.690          0.094 / 0.105          +18.9%
ovf_top    426,250      0.457 / 0.168          0.094 / 0.095          +20.9%
=========  ===========  =====================  =====================  ===========

These are the release run's layouts. With grounded fill the partition keeps
0.690 ns of setup slack and the top 0.168 ns, so even that bound leaves
both positive. At the top the worst path (``u_regs.u_regs_core.op_addr`` to
``resp_data[8]``, a long register-file read) loses 0.289 ns, and the largest
loss at any endpoint is 0.51 ns, on a path with 3.6 ns of slack. Hold gets
no worse at either level, since the data wires slow down at least as much
as the clock. The top reads the partition through Liberty views extracted
without fill, so the partition's own paths are covered by its own row.

Test
----

Every flop of the core, camera and APB domains is a scan flop; the TAP's flops
are not. Chains are stitched by location, one clock domain a chain, at most
about 1,000 flops each, and none ends on a synchronizer's first stage.
``ovf_cam`` has six chains (0 to 4 on ``core_clk``, 5 on ``cam_clk``), and the
top brings every chain to its pins: chains 0 to 23 are the partitions' (six
each, n, e, s, w), 24 to 27 the top's core chains and 28 its APB chain.

A pattern is applied with ``test_mode`` high and every reset held high. The
chains shift with ``scan_en`` high. For the capture, ``scan_en`` goes low while
the clocks are stopped, and the tester gives one pulse of ``core_clk``, then
one of each camera clock in turn (n, e, s, w), then one of ``apb_pclk``, with
at least one shift period between two pulses. ``tap_tck`` is not pulsed, since
the TAP's flops are on no chain. ``scan_en`` then rises, again with the clocks
stopped, and the captured values shift out while the next pattern shifts in.
A domain pulsed later captures what the earlier pulses launched, so the
patterns must be generated for this order of pulses.

Window protocol model
---------------------

The window protocol is model-checked in Murphi (model/murphi/window.m, run
by ``make model`` with Rumur) at the smallest size at which its requests
collide: 4 slots, fed rows that read 3 camera rows, counts modulo 16, strips
numbered modulo 4, and three strips of one or two rows whose camera strips
are exact, two rows long or one row short. The camera side (source, ingest,
publishing, marker requests) and the core side (synchronizer samples, marker
acknowledge, the strip start and row decisions, release) are separate rules,
so every interleaving of the two clocks is explored. The core side's read
pipeline advances one stage per core tick over two stages and reads the
window at its end. A camera reset asserts on both sides in one step and
releases on each separately. The model leaves out the two core cycles before
the core side's in-step reset lands, since what the core side takes from the
camera side in them is cleared with it. The model checks that every in-sync read finds its own
camera rows of its own strip in the slots, that the camera never writes a
slot that an in-flight read needs, that a camera strip is never fused with
another height strip, and that no acknowledge or marker arrives where none is
expected. It explores about 68 million states in a minute.

It found three faults in an earlier form of this specification, each now
fixed above and each a case in the testbench:

* With 5-bit counts (twice the window) the core side's view of ``completed``,
  which lags by a row or two just after a strip marker, read as a full window
  ahead of the marker's base, so a camera could report ``win_ready`` without
  its rows. The counts now have 6 bits (four windows) and are compared by
  forward distance.
* After a marker was dropped at a strip start, ``released`` moved toward a
  ``completed`` that lay behind it and wrapped round the whole count. Counts
  now step only toward a target ahead of them.
* After a camera reset, read markers of pixels still in flight moved
  ``released`` again, and the camera could overwrite a slot that an in-flight
  read needed. The core side now ignores them until it is live and goes live
  only once no in-sync pixel is in flight.

The model leaves out the beats within a row (a row is written in one step),
the pixel values, the columns and banks (a read covers the whole window row),
BIST quiesce (which acts on the crossing as a reset does), core and APB
resets, camera disable and the priming time limit (the top may start a
pending strip at any moment, which covers every limit).

RTL freeze
----------

Release 1.1's RTL was frozen at commit 72e3411. The first full pass of
that RTL (run 06) took both levels through routing, repair and sign-off,
and none of its findings called for a change of the RTL.

RTL freeze 2.0 is at commit 102f47b. It holds
two changes against release 1.1: the x and y terms of the depth sums
stepped along the raster (commit e9b8bfb) and the BIST collars' write words
held as their two parity values (commit 102f47b). At that RTL the locked
testbench passes unchanged (12 runs), and sign-off's bench, coverage and
mutant checks pass at both levels (``make ci MUTANTS=1`` at commit
acfcf51); the unit test of the partition's
datapath passes at ``COEF_SETS`` 3 and 1 (``make test-datapath``); and the
formal proof of the depth terms passes at ``COEF_SETS`` 1 and 3 (``make
formal``). Each planted fault fails the unit test and the proof (``make
test-datapath-fault``, ``make formal-faults``). The first full pass on the
new outlines is run 11. A later change to the RTL needs a reason from a
report, a review or a failing test, and that reason goes into its commit
message.

One change was made after freeze 2.0 (commit 705f8aa). Run 11's
boundary-timing report showed the Liberty view of the partition reading
0.121 ns more hold than flat timing on ``bist_quiesce_ack`` at the fast
corner, against the 0.10 ns tolerance. ``report_dcalc`` on the top's and4
that joined the four acknowledges gave the cause: flat, the timer takes the
four inputs as switching together and cuts 0.098 ns off the gate's falling
delay (0.049 against 0.142 ns), which it does not do when the inputs come
from Liberty models. Each partition's acknowledge is now registered at the
top beside its pin, before the AND, so the partition's output path ends at
a flop in both views, and the acknowledge reaches the BIST controller one
core cycle later (doc/interface.rst gives the cycle).

RTL 2.2 is at commit a1844d3. It holds release 2.1's floor and IDCODE
(commit 5e7a8a6) and the reset rules of Resets, which keep a reset of one
domain alone from creating, repeating or redirecting an event in another
(commit a1844d3).

Release 2.2
-----------

Release 2.2 has release 2.1's function with the reset rules above. Both
levels are laid out again from the RTL folder, on release 2.0's floorplans,
and built and checked as release 2.0 was (``make release``). The IDCODE stays
0x10F50001. The testbench patch of release 2.1 is tests/bench/floor.patch,
which make applies to a copy of the locked testbench for both levels'
sign-off. Release 2.1's ECO, below, is not part of the build. Its make
stages (eco/eco.mk), RTL patch, scripts and sign-off configuration stay in
the tree and run at commit 43d00ae.

Release 2.1: a functional ECO
-----------------------------

Release 2.1 adds the facing-weight floor (``W_FLOOR``, see Facing weights)
and sets the TAP's IDCODE to 0x10F50001, version 1. The request came after
release 2.0 was signed off at commit 0f306fb, so the change is made as an
ECO on release 2.0's routed top. The partitions, the outline and the grid
stay as signed off, the clock tree only takes the new registers, and only
the changed logic is placed and routed.

With ``W_FLOOR`` at its reset value every fused output and every other
register equals release 2.0's, bit for bit. Two things differ on every die:
the IDCODE, and an access to 0x018, which ends with PSLVERR on release 2.0.
Software tells the dies apart through ``W_FLOOR`` (Jonquil-OVF interface,
Releases).

Sources
~~~~~~~

At release 2.1 the RTL and testbench folders were release 2.0's. The change
was one patch for the RTL and one for the testbench, both in the ``eco``
folder, and make applied them to a copy in the build folder. The RTL patch
touches only the top's modules: the register file (the register, its decode
and its read), the TAP (the IDCODE) and the weight stage. The patched RTL
was synthesized by the same script and settings as release 2.0's top, and
release 2.0 stayed buildable from the same checkout, where its routed top
is the ECO's start.

The partition's RTL did not change, so CI repeated none of the partition's
checks on the patched copy and added only the patched testbench, coverage
and mutants of the top. The patched testbench checks the floor against the
model on three strips: tie, whose floor of 876 equals 34 valid weights
exactly, raised, whose floor is written while tie's strip runs, and full,
at a floor of 1023 with weights that reach the clamp.

Netlist change
~~~~~~~~~~~~~~

The netlist change is found by comparing the patched synthesis with release
2.0's synthesized top. Registers, macro pins and ports are matched by name.
Every endpoint (a register or macro input, or an output port) is evaluated
in both netlists over random values of the matched sources, 400 rounds of
64 values each. An endpoint that differs in any round, or that only the new
netlist has, has changed. Every endpoint that the rounds found equal is then
proved equal by a combinational equivalence check of the two netlists cut at
their sources (ABC's ``cec``), and one that fails the proof has changed too.
In the first tries the rounds missed the change of the read data's bits 9:0,
and the proof found it. A proof that ends undecided stops the build.

The change to copy is the fan-in cones, down to registers, macros, ports
and constants, of the new registers, of the registers whose next state
changed and of the output ports whose function changed. Ports count as well
as registers, because an address decode can drive an output port with no
register between. The new registers' clock and reset pins are left out of
the cones and join the existing trees in the layout. The cones hold 597
cells, and they come with the 10 new registers of ``W_FLOOR`` and 309
source nets.

Layout
~~~~~~

The ECO starts from release 2.0's routed database and runs in this order:

1. The new registers are created as scan flops, the cones' cells are copied
   in and wired to their sources by name, and every changed endpoint is
   connected to its new net.
2. Gates whose outputs then drive nothing are swept, round after round until
   none is left, together with the antenna diodes of nets that lost every
   other pin. They are release 2.0's gates of the replaced cones: the weight
   clamps, the read data's bits 9:0, the error decode of offset 0x018 and
   the IDCODE's capture bit. The sweep writes the names of the cells it
   removes.
3. Each new cell gets a target place at the mean of the placed pins on its
   nets, found over a few rounds so that chains of new cells settle between
   their ends. A target above the band, which partition pins in the
   channels between the partitions pull there, is moved down to the band.
4. Each new register's clock joins a core-clock leaf that stays within the
   fanout limit of 8. Of the leaves no more than 150 um farther than the
   nearest one, the leaf whose sinks have the most hold slack takes the
   register, because the added load makes their clock a few ps later.
   Where no leaf near the register has room, a copy of the nearest leaf's
   buffer is added under a parent with room. The reset pin joins the
   nearest reset net of the same tree with room.
5. Each new register is stitched into the scan chain ahead of the nearest
   core-domain scan flop whose scan-enable net has room under the fanout
   limit.
6. Fill and decap cells are taken out. The placer spreads the new cells
   from their targets over the free sites with every other cell fixed and
   the channels blocked, and they are legalized with every other cell
   locked. In the first runs the copied read mux had cells placed in the
   channels, which legalization then moved by up to 560 um, and its wires
   back to the band left the read data's setup at 7 ps on sign-off's
   extraction.
7. On placed wires, slew, capacitance and fanout of the new nets are
   repaired, and then setup of the new paths alone, to a margin of 0.6 ns,
   with every old cell and every net without a pin on a new cell held. We
   repair nothing else on placed wires, because they read old paths wrongly
   and a repair on them rebuilt old logic that met timing.
8. Every net that lost or gained a pin is routed again by an incremental
   global and detailed route, and antennas are checked.
9. The top's own later stages run as in release 2.0. The repair on routed
   and extracted wires times the whole top after the clock join, takes
   every failing path and places the fill cells again. The nets that
   extract in pieces are routed again, the trunk's tapered pieces are
   widened again, and metal fill and the GDS follow.

Fill cells are named by their place, so those away from the change come
back under the same names. The incremental route also moves neighbouring
wires and parts of the clock trunk, which the bound on rerouted nets allows
for. The trunk-width check therefore runs again on the ECO's top.

Targets
~~~~~~~

The bounds come from the netlist change alone and are written before the
layout runs. Sign-off checks them as goals.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - figure
     - bound
     - derivation
   * - cells added
     - 1,214
     - 2 x (597 + 10), twice the cells of the copied cones and the new
       registers, which leaves as many again for the repairs. The bound
       counts the copied cones, known before the ECO runs, and not the RTL
       difference, since synthesis can make the cones twice that difference
       before any buffer.
   * - cells removed
     - the sweep's count
     - Only the sweep removes start cells. A start cell that is missing from
       the ECO's layout and not on the sweep's list makes the frozen table's
       generator fail.
   * - cells moved
     - 50
     - Set before the first run, since the neighbours that legalization and
       repair move cannot be named beforehand. Each moved cell is listed
       after the run.
   * - nets rerouted
     - 2,748
     - 3 x (597 + 10 + 309), three times the nets of the copied cells, the
       new registers and their sources. That leaves twice the copied nets
       for the neighbours and the trunk that the router moves.

Sign-off's frozen check holds the ECO's top to release 2.0's final layout:
its ports, pins, pin order, outline, placement and clock tree. The
exceptions are the sweep's cells, the start cells that the repairs moved or
resized, and the new clock sinks and leaf buffers, listed under one reason.
``make eco-frozen`` writes the exceptions and the goals from the ECO's own
lists into a file that is committed with its generator, and the ECO's
sign-off (``make signoff-eco``) first checks that the committed file still
matches them. Its equivalence check compares the ECO's netlist with the
synthesis of the patched RTL.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The change adds logic to two paths. The floor puts a 10-bit compare and a
zeroing mux behind the clamp, in the stage from ``dot`` to ``weight``, which
holds only the clamp in release 2.0. The APB read mux gains one input, at an
offset that had ended with PSLVERR. In release 2.0 that read was the path
that the fill bound found worst at the top (see Metal fill and timing).
Both paths are repaired on placed wires (step 7) and again on routed wires
(step 9). The new registers' leaves also change the clock of the flops
beside them, which only the timing of the whole top sees.

The run records hold the measured figures of the ECO: its counts against
these bounds, its slack and the hold of the changed leaves.
