# After the first placement: scan chains by location, then ties by location
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] tie_groups.tcl]
