# Camera partition: functional mode

set core_period 8.68
set camera_period 10.0
source [file join [file dirname [info script]] clocks.sdc]

# Test controls
# In functional use test_mode and scan_en are held low and never change.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] ports.sdc]
