Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and reported only faults that they could show with a
failing case. A second review of the plan followed, whose cases are S1 to S3.
Each row gives the case, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (tb/README.rst describes them).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a fixed lookahead, the flush of a strip keeps 15 of 16 slots busy
       for about 276 cycles and the next strip's rows need about 74 cycles
       each, so pixel (0, 0) of the next strip leaves after about 810 cycles
       against 336.
     - serious
     - The height input is held only at a strip's first pixel, until every
       enabled window holds camera rows 0 to 14; latency counts from the
       accepting handshake, and the gap between strips is left to the source.
     - ``test=workload`` (two strips back to back, every pixel's latency)
   * - R2
     - Row r read camera rows r+L-14 to r+L, so row 0 read stale slots marked
       valid and the last rows waited for rows of the next strip.
     - serious
     - Row r reads camera rows r to r+14; a camera strip carries N+14 rows;
       surplus rows are released as they complete, and missing rows make the
       camera drop out of sync.
     - ``test=strips`` (surplus and short camera strips)
   * - R3
     - With slot = row mod 16 restarted at each strip, the next strip's row 0
       overwrites a slot that the old strip's last row still reads, unless
       N+14 is a multiple of 16.
     - serious
     - Slots follow a running count that no strip resets; the strip's base
       travels with its marker.
     - ``test=strips`` (N = 3 and 5 back to back, against the model)
   * - R4
     - A footprint at v0 = 14 reads the slot being written; u0 = 255 reads the
       next slot pair's word.
     - moderate
     - Valid only with u0 <= 254 and v0 <= 13 and the rows delivered; an
       invalid footprint does not read (B_MEN low).
     - ``test=edges``
   * - R5
     - Gating row y+1 on its own window stalls every row by about 67 cycles
       (83 Mpixel/s).
     - moderate
     - Superseded by R1 and R7: only a strip's first pixel is held, against
       the fed row's window.
     - ``test=workload`` (``FIGURE fused_mpixel_per_s``)
   * - R6
     - A camera reset takes its Gray count from 11111 to 00000 in one step, so
       the core can read 10000 and take the window as complete.
     - serious
     - Every reset reaches both sides of a crossing; counts are held at zero
       while either side is in reset, and each count steps by one; the camera
       rejoins at its next strip start; after a core reset the top discards
       height input until ``hgt_first``.
     - ``test=resets`` (each reset alone in mid-traffic, at minimum length,
       swept over the cycles of a count and marker crossing)
   * - R7
     - A camera 115 cycles late delays accepted pixels to about 447 cycles; a
       stopped camera holds ``hgt_ready`` low for ever.
     - serious
     - No camera holds the input within a strip; at a strip start the wait is
       bounded by ``PRIME_LIMIT``; a camera short of its window gives invalid
       samples, is marked lost and rejoins at a later strip.
     - ``test=late``
   * - R8
     - A BIST started while a camera writes can write a corrupt beat, and after
       BIST the windows hold March patterns that would be fused as valid.
     - serious
     - BIST entry holds the height input, drains, and waits for a quiesce
       acknowledge from every enabled camera before the enables switch with
       every MEN low; afterwards every camera is out of sync until the next
       strip.
     - ``test=bist``
   * - R9
     - A set of coefficients takes 7 to 13 APB writes; a strip start in the
       middle copies half of it.
     - moderate
     - A commit bit per camera, copied at a strip start; shadow writes wait
       while a commit is pending.
     - ``test=commit``
   * - R10
     - Scan replacement alone adds about 44,000 um2 to a partition, taking a
       1.722 mm2 core from 53% to 55.5%.
     - moderate
     - The outline is measured on the first full pass and frozen then.
     - the floorplan check on the routed partition (first full pass)
   * - R11
     - Four 1,000 um cores with margins and three channels need 4,230 um
       against a 4,100 um die.
     - moderate
     - The die is derived from the partition outline, margins and channels.
     - the floorplan check in CI
   * - R12
     - The Liberty times B_DOUT from B_CLK only; a BIST read clocked by a
       later B_BIST_CLK has less slack than reported.
     - moderate
     - B_CLK and B_BIST_CLK of each macro are one net (rtl/ovf_bank.sv,
       rtl/ovf_linebuf.sv).
     - the flat timing script (first full pass)
   * - R13
     - TopMetal2 is horizontal and the grid generator draws no north-south
       stripe on it; the middle north tap falls in a channel.
     - moderate
     - The north-south straps and TopVia2 arrays are drawn as special wires
       by script, with a strap down each channel that a tap falls in.
     - the top's IR check and the current-density script (first full pass)
   * - R14
     - The trunk is about 3.9 mm and the partition's clock must go round the
       bank column, so insertion is about 3.5 ns, not 2.4.
     - moderate
     - Budgets corrected; the top's local trees are delayed to the
       partitions' latency.
     - the flat insertion and skew script (first full pass)
   * - S1
     - A camera reset after its next strip's first beat was accepted makes it
       rejoin one strip late; the next height strip is fused with the
       following strip's image, and every later strip is one off.
     - serious
     - Strips are numbered on ``hgt_strip`` and ``cam_X_strip``; a camera whose
       marker is one strip ahead reports ``win_ahead``, is invalid for that
       strip only, and keeps its rows for the next; markers behind the height
       stream are dropped.
     - ``test=numbering``
   * - S2
     - With 17 or more surplus rows the window fills and the next
       ``cam_X_first`` can never be accepted, so the next strip start hangs.
     - serious
     - When the camera is not in sync, ``released`` follows ``completed`` (or
       moves to the next marker's base), so surplus rows are released as they
       complete.
     - ``test=strips`` (17 surplus rows)
   * - S3
     - Banks chosen by camera row parity while the word follows the running
       slot: after an odd-length strip the next strip's row 0 lands in the
       same banks and words as the old strip's last row.
     - serious
     - The bank's row parity is the slot's parity (s & 1) for writes and reads,
       and the footprint rows are ordered by it.
     - ``test=strips`` (N = 3 and 5)
