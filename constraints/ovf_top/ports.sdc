# Ports of the top level

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF in the library unit (pF)
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Height input
set core [at_mean_arrival core_clk]
set height_inputs [get_ports {hgt_valid hgt_data* hgt_first hgt_last hgt_strip*}]
set_input_delay {*}$core -max 3.5 $height_inputs
set_input_delay {*}$core -min 0.0 $height_inputs
set_output_delay {*}$core -max 3.5 [get_ports hgt_ready]
set_output_delay {*}$core -min 0.0 [get_ports hgt_ready]

# Fused output
set_output_delay {*}$core -max 4.3 [get_ports fus_*]
set_output_delay {*}$core -min 0.0 [get_ports fus_*]

# Camera links
foreach side {n e s w} {
    set link($side) [at_mean_arrival cam_${side}_clk]
    set link_inputs [get_ports "cam_${side}_valid cam_${side}_data* cam_${side}_first cam_${side}_strip*"]
    set_input_delay {*}$link($side) -max 4.5 $link_inputs
    set_input_delay {*}$link($side) -min 0.0 $link_inputs
    set_output_delay {*}$link($side) -max 4.5 [get_ports cam_${side}_ready]
    set_output_delay {*}$link($side) -min 0.0 [get_ports cam_${side}_ready]
}

# APB
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Test access port
# The 10 ns budget is our choice. TMS and TDI are sampled on the rising edge of
# TCK. TDO changes on the falling edge (IEEE 1149.1) and the next device samples
# it on the rising edge, so its output delay counts to that rising edge and the
# path inside gets half a period less the budget.
set tap [at_mean_arrival tap_tck]
set_input_delay {*}$tap -max 10.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 10.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# Scan chains
# Chains 6p to 6p+5 belong to partition p (0 to 3 for n, e, s, w) and pass
# straight through the top. The last of each six shifts on that camera's clock.
# Chains 24 to 27 are the top's own on core_clk, and chain 28 is on apb_pclk.
# Each scan port gets a quarter of its chain's period (10 ns in shift mode),
# which leaves a quarter for the wires down to a partition's scan pins.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
    if {$chain < 24 && $chain % 6 == 5} continue
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
foreach {side chain} {n 5 e 11 s 17 w 23} {
    set_input_delay {*}$link($side) -max [expr {0.25 * $camera_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$link($side) -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$link($side) -max [expr {0.25 * $camera_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$link($side) -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb -max [expr {0.25 * $apb_period}] [get_ports {scan_in[28]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[28]}]
set_output_delay {*}$apb -max [expr {0.25 * $apb_period}] [get_ports {scan_out[28]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[28]}]

# Asynchronous resets
# Each reset is asserted without a clock and released through two-flop
# synchronizers in every domain that it reaches, so it has no input delay. Its
# wires are bounded by one core period, and removal is left to the synchronizers.
set resets [get_ports {core_rst_n cam_n_rst_n cam_e_rst_n cam_s_rst_n cam_w_rst_n apb_presetn tap_trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions' reset pins lead only to their own synchronizers, which their
# timing view leaves out, so the view has no check there. The wires from the
# reset ports to them get the same bound as above and no hold check.
set partition_resets [get_pins {u_cam_*/core_rst_n u_cam_*/cam_rst_n}]
set_max_delay $core_period -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets
