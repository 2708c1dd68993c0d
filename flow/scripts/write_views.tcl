# Netlists and one mode's constraints of a signed-off level at one corner
set design $::env(VIEWS_DESIGN)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Netlists
# The flow's own netlist leaves out the antenna diodes, whose pins sign-off's
# extraction holds, so these keep every cell with a signal pin, as sign-off's
# export does. Fill cells have none.
proc instances {file} {
  set stream [open $file r]
  set found {}
  # Blanks only, since \s would run over line ends into port lists
  foreach {line master name} [regexp -all -inline -line {^[ \t]*(\S+)[ \t]+(\S+)[ \t]*\(} [read $stream]] {
    if {$master ne "module"} {
      dict set found [string trimleft $name \\] $master
    }
  }
  close $stream
  return $found
}

if {$::env(VIEWS_NETLIST) ne ""} {
  set physical {}
  set diodes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)

  # The written netlist must be the flow's final one with the diodes added
  set written [instances $::env(VIEWS_NETLIST)]
  set final [instances $::env(VIEWS_FLOW_NETLIST)]
  set differences 0
  dict for {name master} $written {
    if {![dict exists $final $name] && $master ni $diodes} {
      puts "views: $name ($master) is not in $::env(VIEWS_FLOW_NETLIST)"
      incr differences
    }
  }
  dict for {name master} $final {
    if {![dict exists $written $name] || [dict get $written $name] ne $master} {
      puts "views: $name ($master) of $::env(VIEWS_FLOW_NETLIST) is not in the database as such"
      incr differences
    }
  }
  if {$differences || ![dict size $final]} {
    error "the database and $::env(VIEWS_FLOW_NETLIST) differ in $differences instances"
  }
  puts "views: netlist of [dict size $written] instances, [expr {[dict size $written] - [dict size $final]}] of them antenna diodes"
}

# Constraints, sourced from the project's root as at sign-off
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(VIEWS_MODE) SIGNOFF_CORNER $::env(VIEWS_CORNER) SIGNOFF_ROLE $::env(VIEWS_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(VIEWS_ROOT)
source $::env(VIEWS_SDC)
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
write_sdc -digits 6 $::env(VIEWS_SDC_OUT)
puts "views: $design $::env(VIEWS_MODE) at $::env(VIEWS_CORNER) written to $::env(VIEWS_SDC_OUT)"
