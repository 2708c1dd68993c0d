# Slack of the paths through the partitions' pins, one view, mode and corner a session
# The liberty view is the top's netlist with each partition as its Liberty
# model, as the top's sign-off reads it. The flat view holds both netlists
# and both SPEFs, as the flat timing reads them.
set out $::env(BOUNDARY_OUT)
file mkdir $out
set view $::env(BOUNDARY_VIEW)
set top $::env(BOUNDARY_TOP)
set partition $::env(BOUNDARY_PARTITION)
if {$view ni {liberty flat}} {
  error "unknown view '$view'"
}

# Libraries and netlists
foreach lef $::env(BOUNDARY_LEFS) {
  read_lef $lef
}
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $::env(BOUNDARY_CAM_NETLIST)
  link_design -hier $top
} else {
  link_design $top
}

# Partitions, as the top's netlist names them. With the hierarchy kept, a
# filter on ref_name found only one of the four.
set netlist [open $::env(BOUNDARY_TOP_NETLIST) r]
set instances [lsort [lmap {line name} [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" [read $netlist]] {
  set name
}]]
close $netlist
if {![llength $instances]} {
  error "the top has no instance of $partition"
}
puts "Partitions: $instances"

# Parasitics
proc read_parasitics {} {
  read_spef $::env(BOUNDARY_TOP_SPEF)
  if {$::view eq "flat"} {
    foreach instance $::instances {
      read_spef -path $instance $::env(BOUNDARY_CAM_SPEF)
    }
  }
}
read_parasitics

# Constraints, from the project's root as at sign-off
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(BOUNDARY_MODE) SIGNOFF_CORNER $::env(BOUNDARY_CORNER) \
    SIGNOFF_ROLE $::env(BOUNDARY_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(BOUNDARY_ROOT)
foreach sdc $::env(BOUNDARY_SDC) {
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
# The Liberty model holds no path between the partition's core and camera
# clocks, so the flat view gives those paths the partition's own bound (one
# core period, no clock latency, no hold check), as the flat timing does.
if {$view eq "flat"} {
  foreach instance $instances {
    set core [get_property [get_pins $instance/core_clk] clocks]
    set camera [get_property [get_pins $instance/cam_clk] clocks]
    if {![llength $core] || ![llength $camera]} {
      error "$instance: no clock at core_clk or cam_clk"
    }
    foreach clock $core {
      set period [get_property $clock period]
      set_max_delay $period -ignore_clock_latency -from $clock -to $camera
      set_max_delay $period -ignore_clock_latency -from $camera -to $clock
    }
    set_false_path -hold -from $core -to $camera
    set_false_path -hold -from $camera -to $core
  }
}

# The port budgets asked for arrivals, after which a net keeps the load it
# had then. Reading the wires again puts the final loads on them.
read_parasitics

# Pin groups
# A pin takes the first group whose pattern it matches. Every pin that is
# neither a clock nor in a group stops the session, so that no pin goes
# unjudged.
set clock_pins $::env(BOUNDARY_CLOCK_PINS)
proc group_of {name} {
  foreach {group patterns} $::env(BOUNDARY_GROUPS) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Budget reference
# A port budget counts from the clock arrival at a register near the mean
# of its clock (at_mean_arrival), and the two views pick different ones.
# Flat, a camera clock's reference is a register inside a partition, while
# the liberty view has none on that clock and counts from the clock pin.
# The core clock's mean takes in the partitions' flops flat only. That
# arrival is therefore taken out of a port path's slack, as the path's own
# report gives it, and so is the path's clock reconvergence credit: flat,
# the reference often sits in the partition whose tree the launching
# register shares, which gave one partition 0.17 ns more credit than the
# top's register that the liberty view counts from.
proc report_time {line} {
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s} $line -> delay time]} {
    error "unparsed report line '$line'"
  }
  list $delay $time
}

# The clock edge that a line of a path report counts from
proc edge_before {lines at} {
  for {set index [expr {$at - 1}]} {$index >= 0} {incr index -1} {
    if {[regexp {clock \S+ \((rise|fall) edge\)$} [string trim [lindex $lines $index]]]} {
      return [lindex [report_time [lindex $lines $index]] 1]
    }
  }
  return 0.0
}

proc budget_offset {side end pins} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set from_port [expr {[get_ports -quiet $start] ne "" && [get_property [get_ports $start] direction] eq "input"}]
  set to_port [expr {[get_ports -quiet $finish] ne "" && [get_property [get_ports $finish] direction] eq "output"}]
  if {!$from_port && !$to_port} {
    return 0.0
  }
  set options [list -path_delay $side -through $pins -format full_clock_expanded -digits 4]
  if {$from_port} {
    lappend options -from [get_ports $start]
  } else {
    lappend options -from [get_cells -of_objects [get_pins $start]]
  }
  if {$to_port} {
    lappend options -to [get_ports $finish]
  } else {
    lappend options -to [get_pins $finish]
  }
  with_output_to_variable text { report_checks {*}$options }
  set lines [split $text "\n"]
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
      || abs($slack - [get_property $end slack]) > 0.001} {
    error "the report of the path from $start to $finish is not the path that was found"
  }
  set launch 0.0
  set capture 0.0
  if {$from_port} {
    set at [lsearch -regexp $lines {input external delay\s*$}]
    if {$at < 0} {
      error "no input external delay on the path from $start"
    }
    lassign [report_time [lindex $lines $at]] delay time
    set launch [expr {$time - $delay - [edge_before $lines $at]}]
  }
  if {$to_port} {
    set at [lsearch -regexp $lines {output external delay\s*$}]
    if {$at < 0} {
      error "no output external delay on the path to $finish"
    }
    set edge [edge_before $lines $at]
    incr at -1
    while {[regexp {clock (uncertainty|reconvergence pessimism)\s*$} [lindex $lines $at]]} {
      incr at -1
    }
    set capture [expr {[lindex [report_time [lindex $lines $at]] 1] - $edge}]
  }
  set credit 0.0
  set at [lsearch -regexp $lines {clock reconvergence pessimism\s*$}]
  if {$at >= 0} {
    set delay [lindex [report_time [lindex $lines $at]] 0]
    set credit [expr {$side eq "max" ? $delay : -$delay}]
  }
  expr {($side eq "max" ? $launch - $capture : $capture - $launch) - $credit}
}

# Worst paths through each group
# Each path's slack is written with its budget offset, and the path whose
# sum is least stands for the group.
set report [open $out/boundary.tsv w]
puts $report "# view $view mode $::env(BOUNDARY_MODE) corner $::env(BOUNDARY_CORNER)"
puts $report [join {instance group direction pins side slack offset startpoint endpoint} "\t"]
set slews [open $out/clock_pins.tsv w]
puts $slews [join {pin slew_max_ns} "\t"]
foreach instance $instances {
  set members {}
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {$name in $clock_pins} {
      if {[catch { get_property $pin slew_max } slew] || $slew eq ""} {
        set slew -
      }
      puts $slews [join [list [get_full_name $pin] $slew] "\t"]
      continue
    }
    set group [group_of [regsub {\[\d+\]$} $name ""]]
    if {$group eq ""} {
      error "$instance/$name falls in no pin group"
    }
    dict lappend members [list $group [get_property $pin direction]] $pin
  }
  foreach key [lsort [dict keys $members]] {
    lassign $key group direction
    set pins [dict get $members $key]
    foreach side {max min} {
      set worst {none 0 - -}
      foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set offset [budget_offset $side $end $pins]
        if {[lindex $worst 0] eq "none" || $slack + $offset < [lindex $worst 0] + [lindex $worst 1]} {
          set worst [list $slack $offset [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
      lassign $worst slack offset start finish
      if {$slack ne "none"} {
        set slack [format %.4f $slack]
        set offset [format %.4f $offset]
      }
      puts $report [join [list $instance $group $direction [llength $pins] $side $slack $offset $start $finish] "\t"]
    }
  }
}
close $report
close $slews

puts "Boundary timing of the $view view in $::env(BOUNDARY_MODE) at $::env(BOUNDARY_CORNER) written to $out"
