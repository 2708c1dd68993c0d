# fault: the APB side's link reset takes the core reset at once again
# file: ovf_top_regs.sv
# test: core_reset
# expect: phases ended the access without
/^  ovf_rst_step u_apb_link_reset (/,/^  );/s/(apb_presetn)/(both_pins_n)/
