05: first whole sign-off run of the partition
=============================================

``signoff run signoff/ovf_cam.toml`` ran on the routed partition of run 04
(commit c2c52a4, with the crossing entries added afterwards). Every check
that had finished when this record was written passed, but two:

::

  FAIL  crossings    2 of 4 items passed
        fail unlisted/func: 36 crossings with no [[crossing]] entry
  FAIL  slack        57 of 60 items passed
        fail hold/func/fast_1p32V_m40C: -0.011029 ns (at least 0),
          u_ingest.bank_din_o1[4]$_DFFE_PP0P_/Q to u_bank_o1.u_sram/A_DIN[4];
          1 of 8839 endpoints miss

The crossings had simply not been listed. The entries now in
signoff/ovf_cam.toml name the window's Gray counts and handshake levels as
synchronizers, the strip marker as data qualified by its request toggle,
and the reset pins and the BIST quiesce as resets; ``--only crossings`` then
passes (8 of 8).

The hold miss is the one that run 04 foresaw: the flow repairs hold into the
banks' write pins to 0.1 ns at global route, its own extraction reads
+0.036 ns after routing, and sign-off's minimum-RC extraction reads -0.011 ns.
It stands in signoff/pending; a hold ECO on the routed database is next.

Figures from the passing checks: power about 37 mW on the workload (the sum
of sign-off's instance list), static drop 0.06% on VDD and 0.04% on VSS
against the partition's 0.6%, placement, grid, routing, antenna, electrical,
clocks, LVS, equivalence, the RTL comparison, gate-level simulation,
coverage and mutants all pass. The main DRC decks (front end, back end,
wells) found nothing; the extra rules were still running in two of their
six parts when this record was written.
