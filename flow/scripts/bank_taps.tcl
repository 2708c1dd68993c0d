# Bank clock taps, after the tree
# The banks' inputs must hold about 0.4 ns after their clock at the fast
# corner, which a register beside the bank misses by some 0.3 ns on a
# balanced tree, so most hold cells sat on bank pins. Each bank's A_CLK and
# B_CLK (with B_BIST_CLK and A_BIST_CLK) are therefore fed from higher up
# the tree, through a buffer of their own, until they lead the mean register
# of their clock by BANK_CLOCK_LEAD at the fast corner. Setup into the banks
# has over 6 ns to spare, and the read path from B_CLK gains what the pins
# lead, so the read-data registers stay on their branch.
set block [ord::get_db_block]
set lead $::env(BANK_CLOCK_LEAD)
set tap_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]

proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -scene fast -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return $term }
  }
  return ""
}

proc is_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc other_sinks {net terms} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && $term ni $terms} { incr count }
  }
  return $count
}

# The bank branches are held until repair, so nets are freed for a move
# alone.
proc move_term {term net} {
  set held {}
  foreach object [list [$term getInst] [$term getNet] $net] {
    if {$object eq "NULL"} continue
    lappend held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $term disconnect
  $term connect $net
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
}

# Mean register arrival of each clock
set register_mean [dict create]
foreach clock {core_clk cam_clk} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set time [rise_arrival $pin $clock]
    if {$time ne ""} { lappend times $time }
  }
  dict set register_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(BANK_MACRO)} continue
  set name [$bank getName]
  foreach {pin clock} {B_CLK core_clk A_CLK cam_clk} {
    set term [$bank findITerm $pin]

    # Tap: the bank's own pins, or the first cell up from them whose input
    # net has other sinks
    set net [$term getNet]
    set tap_terms {}
    foreach other [$bank getITerms] {
      if {[$other getNet] eq $net} { lappend tap_terms $other }
    }
    while {[other_sinks $net $tap_terms] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
      set tap_terms [list [input_term [$driver getInst]]]
      set net [[lindex $tap_terms 0] getNet]
    }
    set tree_net $net
    set tap_input [lindex $tap_terms 0]

    # Tap buffer, moved up the tree net by net until the pin leads by enough.
    # It stands at the driver of the net it taps, so that the tree above
    # takes one more input there and no long wire.
    set pin_time [rise_arrival [get_pins $name/$pin] $clock]
    set target [expr {[dict get $register_mean $clock] - $lead}]
    set suffix [string tolower "[regsub -all {\W} [lindex [split $name .] 0] _]_[string index $pin 0]"]
    set tap_net [odb::dbNet_create $block "${suffix}_tap_clock"]
    $tap_net setSigType CLOCK
    set tap_buffer [odb::dbInst_create $block $tap_master "${suffix}_tap_clock_buffer"]
    foreach tap_term $tap_terms {
      move_term $tap_term $tap_net
    }
    [$tap_buffer findITerm X] connect $tap_net
    set tap_buffer_input [$tap_buffer findITerm A]

    set net $tree_net
    set levels 0
    set best ""
    while {1} {
      set driver [$net getFirstOutput]
      if {[rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock] ne ""} {
        move_term $tap_buffer_input $net
        lassign [$driver getAvgXY] found x y
        $tap_buffer setLocation $x $y
        $tap_buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set time [rise_arrival [get_pins $name/$pin] $clock]
        if {$time ne ""} {
          set distance [expr {abs($time - $target)}]
          if {$best eq "" || $distance < [lindex $best 5]} {
            set best [list $time $net $x $y $levels $distance]
          }
        }
        if {$time ne "" && $time <= $target} break
      }
      if {![is_tree_cell [$driver getInst]]} break
      set above [[input_term [$driver getInst]] getNet]
      if {[$above getFirstOutput] eq "NULL"} break
      set net $above
      incr levels
    }

    # The tap takes the net that brings the pin nearest the target. A level
    # past it puts the pin ahead of the whole tree, which the flat clock skew
    # against the top's registers pays for, and short of the target the
    # nearest is the earliest pin, since far up the tree the wire to the bank
    # costs more than the levels save. Where no net beats the leaf, the leaf
    # is kept.
    lassign $best time net x y levels
    if {$best eq "" || $time >= $pin_time} {
      foreach tap_term $tap_terms {
        move_term $tap_term $tree_net
      }
      odb::dbInst_destroy $tap_buffer
      odb::dbNet_destroy $tap_net
      estimate_parasitics -placement
      utl::info FLW 933 [format "Bank clocks: %s/%s stays on its leaf at %.3f ns, register mean %.3f ns." \
        $name $pin $pin_time [dict get $register_mean $clock]]
      continue
    }
    if {[$tap_buffer_input getNet] ne $net} {
      move_term $tap_buffer_input $net
      $tap_buffer setLocation $x $y
      estimate_parasitics -placement
      set time [rise_arrival [get_pins $name/$pin] $clock]
    }
    utl::info FLW 934 [format "Bank clocks: %s/%s taps %s, %d levels above its leaf, at %.3f ns against %.3f ns, register mean %.3f ns." \
      $name $pin [$net getName] $levels $time $pin_time [dict get $register_mean $clock]]
  }
}
estimate_parasitics -placement
