# fault: the core side's link reset takes the APB reset at once again
# file: ovf_top_regs.sv
# test: apb_reset
# expect: phases repeated an access
/^  ovf_rst_step u_core_link_reset (/,/^  );/s/(core_rst_n)/(both_pins_n)/
