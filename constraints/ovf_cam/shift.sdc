# Camera partition: scan shift at 25 MHz

set core_period 40.0
set camera_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# Test controls
# While the chains shift, test_mode and scan_en are held high. test_mode opens
# every clock gate and bypasses the reset synchronizers, so each reset port then
# reaches every register directly, under the bound in ports.sdc.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ports.sdc]
