Jonquil-OVF interface
=====================

This document gives everything that is seen at the ports and registers of
``ovf_top`` and ``ovf_cam``. The arithmetic and the protocols behind it are
in the Jonquil-OVF specification. Every handshake is valid/ready: a transfer
happens in a cycle where both are high at the rising edge of the interface's
clock.

This is release 2.2, whose ports, registers and IDCODE are release 2.1's.
Release 2.0 has the same ports and differs only in the register
``W_FLOOR``, which it lacks, and in the IDCODE (see Releases).

Top ports
---------

Height input (west edge, ``core_clk``)

================  ===  =====  ===================================================
port              dir  width  meaning
================  ===  =====  ===================================================
``hgt_valid``     in   1      a height pixel is presented
``hgt_ready``     out  1      the top accepts it (see the specification, Height
                              stream)
``hgt_data``      in   16     height, unsigned
``hgt_first``     in   1      first pixel of a strip
``hgt_last``      in   1      last pixel of a strip (with the row's 256th pixel)
``hgt_strip``     in   2      strip number, valid with ``hgt_first``
================  ===  =====  ===================================================

Fused output (east edge, ``core_clk``, no backpressure)

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``fus_valid``      out  1      a fused pixel is presented for one cycle
``fus_intensity``  out  16     fused intensity
``fus_weight``     out  16     weight sum, Q2.14 (the sum of the four Q0.10
                               weights shifted left by 4)
``fus_first``      out  1      pixel (0, 0) of a strip
``fus_last``       out  1      pixel (255, N-1) of a strip
=================  ===  =====  ==================================================

Outputs other than ``fus_valid`` are 0 when ``fus_valid`` is 0.

Camera links (north edge, X in n, e, s, w, each on ``cam_X_clk``)

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``cam_X_clk``      in   1      camera clock, 100 MHz
``cam_X_rst_n``    in   1      camera reset, active low
``cam_X_valid``    in   1      a beat is presented
``cam_X_ready``    out  1      the partition accepts it
``cam_X_data``     in   64     four 16-bit pixels, pixel 4k in bits 15:0
``cam_X_first``    in   1      first beat of a camera strip
``cam_X_strip``    in   2      camera strip number, valid with ``cam_X_first``
=================  ===  =====  ==================================================

APB (south edge, ``apb_pclk``), the ordinary two-phase handshake: a setup
cycle with ``apb_psel`` high and ``apb_penable`` low, then access cycles with
both high until ``apb_pready`` is high.

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``apb_pclk``       in   1      APB clock, 50 MHz
``apb_presetn``    in   1      APB reset, active low
``apb_psel``       in   1      select
``apb_penable``    in   1      access phase
``apb_pwrite``     in   1      1 for a write
``apb_paddr``      in   12     byte address; bits 1:0 are ignored
``apb_pwdata``     in   32     write data
``apb_prdata``     out  32     read data, valid with ``apb_pready`` on a read;
                               0 otherwise
``apb_pready``     out  1      the access ends in this cycle
``apb_pslverr``    out  1      error, valid with ``apb_pready``
=================  ===  =====  ==================================================

Test and clocks (south edge; ``core_clk`` and ``core_rst_n`` on the west edge
within 200 um of the southwest corner)

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``core_clk``       in   1      core clock, 115.2 MHz
``core_rst_n``     in   1      core reset, active low
``tap_tck``        in   1      TAP clock
``tap_tms``        in   1      TAP mode select, sampled on the rising edge
``tap_tdi``        in   1      TAP data in, sampled on the rising edge
``tap_tdo``        out  1      TAP data out, changes on the falling edge
``tap_trst_n``     in   1      TAP reset, active low
``test_mode``      in   1      1 in scan test: bypasses reset synchronizers and
                               opens clock gates
``scan_en``        in   1      1 to shift the chains, 0 to capture
``scan_in``        in   29     chain inputs (chains 0 to 23 the partitions', six
                               each in the order n, e, s, w; 24 to 27 the top's
                               core chains; 28 its APB chain)
``scan_out``       out  29     chain outputs, same numbering
=================  ===  =====  ==================================================

In scan test ``test_mode`` and every reset stay high. The chains shift at
25 MHz with ``scan_en`` high, and ``scan_en`` changes only while the clocks are
stopped. The capture between two shifts has ``scan_en`` low and is one pulse
of ``core_clk``, then one pulse of each of ``cam_n_clk``, ``cam_e_clk``,
``cam_s_clk`` and ``cam_w_clk`` in that order, then one of ``apb_pclk``, each
at least 40 ns after the one before. No two clocks are pulsed together, and
``tap_tck`` is not pulsed during the capture.

Height protocol
---------------

``hgt_ready`` may depend on ``hgt_valid`` and ``hgt_first``: at a strip's
first pixel it stays low until the strip can start. That dependence is one
gate deep, from registered terms, so that the 3.5 ns input and output budgets
leave time for it. Once
``hgt_valid`` is high with ``hgt_first`` the source holds the pixel until it
is accepted. A row's 256 pixels come on consecutive cycles; the top never
lowers ``hgt_ready`` inside a row except for a core reset or BIST entry, both
of which abandon the strip.

The fused result of pixel (x, y), y < N-1, is presented 44 cycles after the
cycle that accepted pixel (x, y+1). The result of (x, N-1) is presented
45 + x cycles after the cycle that accepted the strip's last pixel. So a
source that keeps a row pitch of 288 cycles sees at most 332 cycles from a
pixel's acceptance to its result, and the sustained rate is 102.4 Mpixel/s.

Camera protocol
---------------

A camera strip for a height strip of N rows carries N + 14 rows of 64 beats,
the first beat with ``cam_X_first`` and the strip number. Height row r is
fused from camera rows r to r + 14. The camera must have delivered rows
0 to 14 before the height strip's first pixel is accepted; the top holds that
pixel for up to ``64 * PRIME_LIMIT`` cycles for it. ``cam_X_ready`` comes
from a register and does not depend on ``cam_X_valid``, ``cam_X_first`` or the
data. It is low when the window has no free slot, when the core side is in
reset, BIST or not yet live, in the camera's own reset, and while a strip
marker is unacknowledged (a few cycles after each ``cam_X_first`` beat). It is
high while beats are discarded after a reset or BIST until ``cam_X_first``.

A camera is out of sync for a strip, and its samples carry weight 0, when it
is disabled, reset, late with its first 15 rows, ahead by one strip, or short
of a row during the strip. It rejoins at the first strip start for which it
is primed with the matching number.

Registers
---------

All registers are in the core domain and are reached through the APB
crossing. Offsets are byte addresses. An access to an offset not listed ends
with PSLVERR, reads 0 and writes nothing. At the rated clocks an access ends
within 10 cycles of ``apb_pclk`` from its setup cycle, except a coefficient
write that waits on a pending commit (see Commit) and an access that starts 1
or 2 cycles after ``core_rst_n`` or ``apb_presetn`` rises. During a core reset
every access ends with PSLVERR and reads 0, within 8 cycles. An access that
the core side has already answered when ``core_rst_n`` falls can instead
complete normally with that answer, at one of the first three rising edges of
``apb_pclk`` after the fall: a read then returns the value from before the
reset, and a write was done before the reset cleared it. An access whose
setup cycle ends at one of the last two rising edges of ``apb_pclk`` before
``core_rst_n`` rises may instead be held and complete normally after the
release, within 16 cycles, as does one that starts 1 or 2 cycles after either
reset rises.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - offset
     - type
     - bits
     - reset
     - meaning
   * - 0x000 ``ID``
     - RO
     - 31:0
     - 0x4F564631
     - block identifier. A write completes without PSLVERR and changes nothing
   * - 0x004 ``CTRL``
     - RW
     - 3:0
     - 0xF
     - ``CAM_EN``, camera enables (bit 0 n, 1 e, 2 s, 3 w), taken by each partition at each strip start
   * - 0x008 ``STATUS``
     - RO
     - 3:0
     - 0
     - ``SYNC``, camera in sync for the current strip
   * - 
     - W1C
     - 7:4
     - 0
     - ``LOST``, sticky: the camera was enabled and not in sync at a strip start, or dropped out within a strip
   * - 
     - RO
     - 8
     - 0
     - ``ACTIVE``, a strip is being fed, from the acceptance of its first pixel until its last pixel is fed or it is abandoned
   * - 
     - RO
     - 9
     - 0
     - ``BIST``, memory BIST entered or running
   * - 0x00C ``PRIME_LIMIT``
     - RW
     - 15:0
     - 0x0040
     - strip-start wait, in units of 64 core cycles
   * - 0x010 ``NORM_S``
     - RW
     - 15:0
     - 0x0000
     - S of the normal, unsigned
   * - 0x014 ``COMMIT``
     - RW
     - 3:0
     - 0
     - write 1 to request a commit of a camera's shadow coefficients; read: commit pending; writing 0 has no effect
   * - 0x018 ``W_FLOOR``
     - RW
     - 9:0
     - 0
     - facing-weight floor, Q0.10: a clamped weight below it is set to 0, and one equal to it is kept. Bits 31:10 read 0. Release 2.1 only
   * - 0x020 + 16c ``VIEW_X``
     - RW
     - 15:0
     - 0x0000
     - camera c view direction x, Q1.14 signed
   * - 0x024 + 16c ``VIEW_Y``
     - RW
     - 15:0
     - 0x0000
     - y component, Q1.14 signed
   * - 0x028 + 16c ``VIEW_Z``
     - RW
     - 15:0
     - 0x0000
     - z component, Q1.14 signed
   * - 0x100 + 256c + 64j + 4r ``COEF``
     - RW
     - see below
     - 0
     - coefficient r of set j of camera c (shadow)

Cameras are numbered c = 0 (n), 1 (e), 2 (s), 3 (w). Signed register fields
read back sign-extended to 32 bits; writes take the low bits.

Coefficient registers, r = 4i + col for matrix row i and column col:

=====  ==========  ================  ========================================
r      name        bits              meaning
=====  ==========  ================  ========================================
0      m[0][0]     19:0 signed       U coefficient of x
1      m[0][1]     19:0 signed       U coefficient of y
2      m[0][2]     15:0 signed       U coefficient of h
3      m[0][3]     31:0 signed       U constant
4..7   m[1][*]     as r = 0..3       V row
8..11  m[2][*]     as r = 0..3       W row
12     SPAN        7:0 lo, 15:8 hi   x span of the set, inclusive
=====  ==========  ================  ========================================

r = 13 to 15 and j >= ``COEF_SETS`` end with PSLVERR.

Commit
~~~~~~

Writes go to the shadow set. A write of 1 to ``COMMIT`` bit c sets that
camera's commit pending. At the next strip start (the strip's first fed
pixel) the shadow sets of every camera with a pending commit are copied to
its active sets, the pending bit clears, and the strip is computed entirely
with the new sets. When the partition has no strip in
progress (from the last fed pixel's bank read to the next strip's first fed
pixel) a pending commit is copied at once. A write to a camera's coefficient
registers while its commit is pending waits (``apb_pready`` low) until the
commit has been copied, so a set is never torn; the wait lasts at most until
the end of the strip in progress. Reads return the shadow set at once.

Releases
~~~~~~~~

Release 2.1 adds ``W_FLOOR`` and sets the IDCODE's version field to 1. With
``W_FLOOR`` at its reset value every fused output and every other register
is the same as in release 2.0, bit for bit. ``ID`` reads 0x4F564631 on both,
so software tells the two dies apart by reading ``W_FLOOR``. On release 2.0
the read ends with PSLVERR, as at any offset not listed, and on release 2.1
it completes and returns the value last written (0 after a core reset).
Through the TAP the IDCODE gives the version. Release 2.2 reads the same as
release 2.1. It differs in how a reset near a clock edge meets the crossings
(Jonquil-OVF specification, Resets), and an APB access takes about one core
and one ``apb_pclk`` cycle longer than on release 2.1.

TAP
---

The TAP controller follows IEEE 1149.1 with a 4-bit instruction register.
Test-Logic-Reset (by ``tap_trst_n`` or five TMS cycles high) selects
``IDCODE``. Capture-IR loads 0001. There is no boundary-scan register.
``tap_trst_n`` is released through a two-flop synchronizer on ``tap_tck``, so
the controller can leave Test-Logic-Reset only from the third rising edge of
``tap_tck`` after ``tap_trst_n`` rises; TMS is held high until then.

===========  ===========  ======  ============================================
instruction  code         DR      meaning
===========  ===========  ======  ============================================
IDCODE       0001         32      0x10F50001 (version 1, part 0x0F50,
                                  manufacturer field 0); release 2.0
                                  has 0x00F50001 (version 0)
BIST_CTRL    1000         2       bit 0 START, bit 1 ABORT, applied at
                                  Update-DR; Capture-DR loads {RUNNING, DONE}
BIST_STATUS  1001         20      Capture-DR loads bit 0 DONE, bit 1 RUNNING,
                                  bits 19:2 FAIL[17:0]
BYPASS       1111, other  1       one-bit bypass, captures 0
===========  ===========  ======  ============================================

Data registers shift least significant bit first. ``START`` begins a run when
none is running and clears ``DONE`` and ``FAIL``; ``ABORT`` ends a running
BIST as ``tap_trst_n`` does, with ``DONE`` left 0. ``FAIL`` bit 4p + b is
bank b of partition p (p = 0 n, 1 e, 2 s, 3 w; b = 0 ``bank_e0``, 1
``bank_e1``, 2 ``bank_o0``, 3 ``bank_o1``); bits 16 and 17 are the two line
buffers. A run passes when ``DONE`` is 1 and ``FAIL`` is 0. Only
``tap_trst_n`` and ``ABORT`` abort a run; reaching Test-Logic-Reset by TMS
does not.

Partition ports
---------------

``ovf_cam`` has the camera link (``cam_clk``, ``cam_rst_n``, ``cam_valid``,
``cam_ready``, ``cam_data[63:0]``, ``cam_first``, ``cam_strip[1:0]``) on its
north edge, as at the top. Everything else is on ``core_clk`` at its south
edge. Every input below is sampled by a register and every output comes from
a register.

=====================  ===  =====  =================================================
port                   dir  width  meaning
=====================  ===  =====  =================================================
``core_clk``           in   1      core clock
``core_rst_n``         in   1      core reset
``pix_valid``          in   1      a fed pixel
``pix_x``              in   8      its column
``pix_y``              in   12     its row within the strip
``pix_height``         in   16     h(x, y)
``pix_first``          in   1      first fed pixel of a strip (0, 0)
``pix_last``           in   1      last fed pixel of a strip
``pix_pend``           in   1      a strip start is pending, high from 7 cycles
                                   after the top starts waiting at a strip's
                                   first pixel, up to and including the cycle
                                   of ``pix_first``
``pix_strip``          in   2      number of the pending or current strip
``win_ready``          out  1      primed for the pending strip
``win_ahead``          out  1      holds a marker one strip ahead
``win_sync``           out  1      in sync for the current strip
``win_lost``           out  1      one-cycle pulse: marked lost
``smp_valid``          out  1      a sample, 24 cycles after its ``pix_valid``
``smp_value``          out  16     interpolated intensity, 0 when not ok
``smp_ok``             out  1      the sample is valid
``cfg_enable``         in   1      camera enable (``CAM_EN`` bit)
``cfg_write``          in   1      write ``cfg_wdata`` to coefficient ``cfg_addr``
``cfg_read``           in   1      read coefficient ``cfg_addr``
``cfg_addr``           in   6      {set j[1:0], register r[3:0]}
``cfg_wdata``          in   32     write data
``cfg_rdata``          out  32     read data, two cycles after ``cfg_read``, for
                                   one cycle, and 0 in other cycles. A signed
                                   field is sign-extended and ``SPAN``
                                   zero-extended
``cfg_commit``         in   1      one-cycle request to commit
``cfg_pending``        out  1      commit pending
``bist_en``            in   1      BIST enables of the four banks
``bist_quiesce``       in   1      stop and clear the camera crossing
``bist_quiesce_ack``   out  1      the camera side is stopped
``bist_wr``            in   1      BIST write at ``bist_addr`` through port A
``bist_rd``            in   1      BIST read at ``bist_addr`` through port B
``bist_addr``          in   9      word address
``bist_bg``            in   1      0 solid, 1 checkerboard background
``bist_val``           in   1      data value b
``bist_clear``         in   1      clear the sticky fail bits
``bist_fail``          out  4      sticky fail per bank (e0, e1, o0, o1), set 6
                                   cycles after the ``bist_rd`` that reads a
                                   wrong word
``scan_en``            in   1      1 to shift the chains, 0 to capture
``test_mode``          in   1      scan test mode
``scan_in``            in   6      chain inputs (0 to 4 core, 5 camera)
``scan_out``           out  6      chain outputs
=====================  ===  =====  =================================================

The BIST quiesce is a level. Inside the partition ``bist_quiesce`` is
registered once. That register resets the camera side of the crossing at
once and the core side two core edges later, in step with the core clock,
and drives ``bist_quiesce_ack`` one core cycle later, so the acknowledge
rises two core edges after the pin and falls two edges after it. At the top each
partition's acknowledge is registered beside the partition's pin, and the
BIST controller leaves QUIESCE for SETUP, raising the macros' BIST enables,
on the core edge after all four of those registers hold 1. That is one core
cycle later than in release 1.1, where the four acknowledges were joined
without a register.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - APB write to a coefficient and a strip start with a pending commit in one cycle
     - the commit copies the shadow as it was before the write; the write waits until the copy is done
   * - ``COMMIT`` write and a strip start in one cycle
     - the request is too late for that strip and is taken at the next strip start
   * - APB write to ``CTRL`` and a strip start in one cycle
     - the enables are taken at the strip start with the value before the write
   * - ``STATUS`` read while a camera drops out
     - the read returns the value of one core cycle; the order between the read and the event is free
   * - W1C of ``LOST`` and a new loss of the same camera in one cycle
     - the bit stays set
   * - BIST start during traffic
     - the strip in progress is abandoned; pixels already fed come out, then no fused output until a new strip after BIST
   * - BIST start during a pending APB access
     - the access completes normally; registers are not touched by BIST
   * - ``cam_X_first`` during the flush of the strip's last row
     - the marker is taken if ``next`` is empty, or waits with ``cam_X_ready`` low until it is
   * - camera reset during a transfer between the camera and core sides
     - the transfer is cancelled; both sides start from zero counts after both are out of reset
   * - APB reset during an access
     - the access is abandoned; a write that had reached the core side is done, otherwise not
   * - core reset during an APB access
     - the access ends with PSLVERR, unless the core side had already answered it (see Registers)
   * - BIST status read while BIST runs
     - ``FAIL`` bits may change between reads; after ``DONE`` they are stable
   * - ``NORM_S`` or ``VIEW`` write during a strip
     - takes effect at once; the pixels in the pipeline then (about 40) may use old and new values mixed, in either order
   * - ``W_FLOOR`` write during a strip
     - takes effect at once; the pixels in the pipeline then may use the old or the new value, and the four weights of one pixel always use the same value
   * - access to ``W_FLOOR`` during a core reset
     - ends with PSLVERR, as for every register; the core reset clears ``W_FLOOR`` to 0, while an APB reset alone keeps it
   * - ``PRIME_LIMIT`` write during a strip-start wait
     - the running wait compares against the new value
   * - START and ABORT in one Update-DR
     - ABORT wins and no run starts
   * - START while a run is in progress
     - ignored
   * - BIST request while a strip start is pending
     - the pixel stays held; after BIST it is taken as a strip's first pixel again and waits for priming
   * - core reset during BIST
     - the run is abandoned, ``DONE`` and ``FAIL`` clear, and the macros leave BIST with the reset
   * - APB reset while a coefficient write waits on a pending commit
     - the write is cancelled on the core side and not done
