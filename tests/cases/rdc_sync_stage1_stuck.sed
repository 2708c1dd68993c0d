# fault: the first stage of the reset synchronizer stuck at 1, so a reset releases after one edge
# file: ovf_rst_sync.sv
s/^      stage1 <= 1'b0;$/      stage1 <= 1'b1;/
