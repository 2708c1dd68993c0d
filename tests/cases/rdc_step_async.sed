# fault: the in-step copy of a reset follows the partner's reset at once again, as the plain synchronizer did
# file: ovf_rst_step.sv
# test: tap_reset
# expect: phases started a run
s/^\(  assign rst_out_n = test_mode ? (own_rst_n && partner_rst_n) : stage2\);$/\1 \&\& partner_rst_n;/
