# fault: the TAP requests pass two synchronizer stages, so a toggle that the TAP reset cleared can reach the compare before the in-step reset
# file: ovf_test.sv
# test: tap_late
# expect: phases started a run
s/^  assign start = start_late ^ start_seen;$/  assign start = start_sync ^ start_seen;/
s/^  assign abort = abort_late ^ abort_seen;$/  assign abort = abort_sync ^ abort_seen;/
s/^      start_seen <= start_late;$/      start_seen <= start_sync;/
s/^      abort_seen <= abort_late;$/      abort_seen <= abort_sync;/
