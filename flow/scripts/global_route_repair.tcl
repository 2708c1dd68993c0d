# Before global routing
source [file join [file dirname [info script]] partition_diodes.tcl]

# Design repair on the global routes only where a limit is near
# The router's repair_design on global routes also splits nets that meet
# every limit with room: on this top it put some 140 fanout buffers on nets
# of seven and eight loads spread over 75 um or more, with or without the
# diodes. The stock step therefore sees only the nets whose slew or
# capacitance comes within its margin of the limit or whose fanout passes
# it; the others are held while it runs.
rename ::repair_design_helper ::stock_repair_design_helper
proc ::repair_design_helper {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_fanout -max_count 1000000 -digits 4
  }
  set margin 0.0
  set near [dict create]
  foreach line [split $report \n] {
    switch -glob -- $line {
      "max slew*" { set margin [expr {$::env(SLEW_MARGIN) / 100.0}] }
      "max capacitance*" { set margin [expr {$::env(CAP_MARGIN) / 100.0}] }
      "max fanout*" { set margin 0.0 }
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} continue
    lassign $line name limit value slack
    if {$limit <= 0 || $slack >= $margin * $limit} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net ne ""} {
      dict set near [[sta::sta_to_db_net $net] getName] 1
    }
  }
  if {[dict size $near] == 0} {
    utl::info FLW 951 "Global route repair: no net near its slew, capacitance or fanout limit."
    return
  }

  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $near [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  utl::info FLW 952 "Global route repair: [dict size $near] nets near a limit: [join [lrange [dict keys $near] 0 9] {, }]."
  ::stock_repair_design_helper
  foreach net $held {
    $net setDoNotTouch 0
  }
}
