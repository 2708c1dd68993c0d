# fault: the partner copy's held flop stuck at 1, so a partner reset never reaches the output
# file: ovf_rst_step.sv
s/^      held <= 1'b0;$/      held <= 1'b1;/
