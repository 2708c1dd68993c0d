# fault: the APB request passes two synchronizer stages, so a toggle that the APB reset cleared can reach the compare before the in-step reset
# file: ovf_regs_core.sv
# test: apb_late
# expect: phases repeated an access
s/^  assign accept = (state == IDLE) \&\& (req_late != req_seen);$/  assign accept = (state == IDLE) \&\& (req_sync != req_seen);/
s/^        req_seen <= req_late;$/        req_seen <= req_sync;/
