# Flat timing of the top and its partitions, one mode and one corner a session
# With several corners loaded, generated clocks mix their libraries, so each
# corner gets a session of its own, as at sign-off.
set out $::env(FLAT_OUT)
file mkdir $out
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)

# Libraries and netlists
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CAM_NETLIST)
# read_spef -path needs the partitions kept as instances of the hierarchy.
link_design -hier $top

# Partition instances, as the top's netlist names them
set netlist [open $::env(FLAT_TOP_NETLIST) r]
set instances [lsort [lmap {line name} [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" [read $netlist]] { set name }]]
close $netlist
if {![llength $instances]} {
  error "the top's netlist has no instance of $partition"
}
puts "Partitions: $instances"
proc level_of {name} {
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# Parasitics
# The routed top has a SPEF of its own. Without one (a development run on
# the placed top) the top's wires stay unannotated.
set top_spef $::env(FLAT_TOP_SPEF)
set cam_spef $::env(FLAT_CAM_SPEF)
if {![file exists $cam_spef]} {
  error "no parasitics for $partition: $cam_spef"
}
if {$top_spef ne "" && ![file exists $top_spef]} {
  if {$::env(FLAT_TOP_UNANNOTATED) ne "1"} {
    error "no parasitics for $top: $top_spef"
  }
  set top_spef ""
}
if {$top_spef eq ""} {
  puts "Note: the top's wires are unannotated, since no SPEF is read for $top"
}
proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach instance $::instances {
    read_spef -path $instance $::cam_spef
  }
}
read_parasitics

# Constraints, read from the project's root as at sign-off
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(FLAT_MODE) SIGNOFF_CORNER $::env(FLAT_CORNER) SIGNOFF_ROLE $::env(FLAT_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Crossings inside the partitions
# The top's constraints see each partition through its timing view, which
# holds no path between its core and camera clocks. Flat, those paths take
# the partition's own bound, one core period without clock latency and no
# hold check, for the clocks that reach each instance's clock pins.
foreach instance $instances {
  set core [get_property [get_pins $instance/core_clk] clocks]
  set camera [get_property [get_pins $instance/cam_clk] clocks]
  if {![llength $core] || ![llength $camera]} {
    error "$instance: no clock at core_clk or cam_clk"
  }
  foreach clock $camera {
    if {$clock in $core} {
      error "$instance: [get_name $clock] reaches both core_clk and cam_clk"
    }
  }
  foreach clock $core {
    set period [get_property $clock period]
    set_max_delay $period -ignore_clock_latency -from $clock -to $camera
    set_max_delay $period -ignore_clock_latency -from $camera -to $clock
  }
  set_false_path -hold -from $core -to $camera
  set_false_path -hold -from $camera -to $core
}

# Once the constraints have asked for arrivals, a net keeps the model it had
# then. Reading the wires again puts the final loads on them.
read_parasitics

# Annotation
# A driver that reaches no timed load (the banks' unused A_DOUT, tie cells)
# is marked, so that it can be told apart from a wire that a SPEF lacks.
# Loads are counted on the driver's own level only. A net that crosses a
# partition's pins and lacks one level's wires is listed as partial.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set annotation [open $out/annotation.rpt w]
puts $annotation "top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]"
set kind ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set kind [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    puts $annotation "found $kind $count"
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S.*?)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set loads [expr {$driver eq "" ? 0 : [llength [get_fanout -from $driver -pin_levels 1]] - 1}]
  puts $annotation [join [list $kind [level_of $name] [expr {$loads > 0 ? "loaded" : "unloaded"}] $name] "\t"]
}
close $annotation

# Slack
set slack [open $out/slack.rpt w]
foreach {side word} {max setup min hold} {
  with_output_to_variable worst { report_worst_slack -$side -digits 4 }
  with_output_to_variable total { report_tns -$side -digits 4 }
  foreach {figure text pattern} [list wns $worst {^worst slack \S+ (\S+)$} tns $total {^tns \S+ (\S+)$}] {
    set value unread
    regexp -line $pattern $text -> value
    puts $slack "${word}_$figure $value"
  }
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/$word.rpt
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 4 > $out/${word}_ends.rpt
}
close $slack

# Paths across the partitions' pins, for the record
set boundary [get_pins -of_objects [get_cells $instances]]
foreach {side word} {max setup min hold} {
  report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 4 > $out/${word}_boundary.rpt
}

# Clock arrivals
# Each flop and macro clock pin of the clock, with the early and late
# arrival of its rising edge. Clock gates are no sinks of the tree.
set clock_name $::env(FLAT_CLOCK)
set period [get_property [get_clocks $clock_name] period]
set masters {}
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks $pin 1
}
foreach cell [all_registers -cells -edge_triggered] {
  set master [get_property $cell ref_name]
  if {![dict exists $masters $master]} {
    dict set masters $master [[[ord::get_db] findMaster $master] isBlock]
  }
  if {![dict get $masters $master]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set sinks $pin 1
    }
  }
}
set arrivals [open $out/clock_pins.tsv w]
puts $arrivals "# clock $clock_name period [format %.4f $period]"
puts $arrivals [join {pin cell level kind early_ns late_ns} "\t"]
foreach pin [dict keys $sinks] {
  if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set macro [expr {[dict exists $masters $master] && [dict get $masters $master]}]
  if {!$macro && 1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { get_property $output is_clock }]} continue
  set name [get_full_name $pin]
  set early -
  set late -
  with_output_to_variable text { report_arrival -digits 4 $pin }
  regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
  puts $arrivals [join [list $name $master [level_of $name] [expr {$macro ? "macro" : "flop"}] $early $late] "\t"]
}
close $arrivals

puts "Flat timing of $::env(FLAT_MODE) at $::env(FLAT_CORNER) written to $out"
