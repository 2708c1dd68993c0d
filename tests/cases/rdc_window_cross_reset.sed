# fault: the core side of the camera crossing takes the camera reset at once again
# file: ovf_cam.sv
# test: cam_window
# expect: phases gave a valid pixel another row's head
/^  ovf_rst_step u_cross_core_reset (/,/^  );/s/(core_rst_n)/(cross_reset_in_n)/
