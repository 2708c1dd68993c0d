# fault: the acknowledge passes two synchronizer stages, so a toggle that the core reset cleared can reach the compare before the in-step reset
# file: ovf_apb_side.sv
# test: core_late_live
# expect: phases ended the access without the core's answer or PSLVERR
s/^  assign ack_edge = ack_late ^ ack_last;$/  assign ack_edge = ack_sync ^ ack_last;/
s/^      ack_last <= ack_late;$/      ack_last <= ack_sync;/
