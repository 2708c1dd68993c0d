# Placed design against its constraints, macros and supplies
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults {}

# Constraints that match nothing
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}

# Unconstrained endpoints
with_output_to_variable endpoints { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $endpoints
foreach line [lrange [split [string trim $endpoints] "\n"] 1 end] {
  lappend faults "unconstrained endpoint: [string trim $line]"
}

# Macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name: overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net of its kind, every grid connected
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply: [$inst getName]/[[$term getMTerm] getName] not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend faults "supply: grid of [$net getName] is not connected ($message)"
  }
}

set report [open $::env(CHECK_REPORT) w]
foreach fault $faults {
  puts $report $fault
}
close $report
puts "Checks: [llength $macros] macros, [llength $faults] faults."
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  utl::error FLW 920 "[llength $faults] faults in the placed design, listed in $::env(CHECK_REPORT)."
}
