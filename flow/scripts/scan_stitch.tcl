# Scan chains stitched by location after a first placement
# A chain is one clock's flops in a serpentine order over the core, or a
# chain of a hardened partition, from scan_in[k] to scan_out[k].
set block [ord::get_db_block]

# First placement
# All pins are placed by the floorplan, so the flow skipped this step.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 910 "Scan stitch: no port $name."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set name "scan_[[$term getInst] getId]_[regsub -all {\W} [[$term getMTerm] getName] _]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# Removes ties and buffers that drove a scan output before the chain did
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
    set upstream "NULL"
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set upstream [$term getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc connect_input {term net} {
  set old [$term getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $term disconnect
    sweep $old
  }
  $term connect $net
}

proc drive_port {index net location} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $port disconnect
    sweep $old
  }
  set port_net [odb::dbNet_create [ord::get_db_block] "scan_out_$index"]
  $port connect $port_net
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc excluded_end {name} {
  foreach pattern $::env(SCAN_END_EXCLUDE) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Serpentine order over horizontal stripes
proc serpentine {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set stripe [expr {max(1, int(2 * sqrt($area / max(1, [llength $insts]))))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Chains by clock
set by_clock [dict create]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] index source
  dict lappend by_clock $source $index
}

set chains [dict create]
dict for {source indexes} $by_clock {
  if {[string match */* $source]} {
    lassign [split $source /] instance chain
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      utl::error FLW 911 "Scan stitch: no partition $instance."
    }
    dict set chains [lindex $indexes 0] [list [list $inst "scan_in\[$chain\]" "scan_out\[$chain\]"]]
    continue
  }

  set flops {}
  foreach register [all_registers -clock [get_clocks $source] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  set ordered [serpentine $flops]
  set count [llength $indexes]
  set total [llength $ordered]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set segment [lrange $ordered $first $last]

    # A chain must not end on a synchronizer's first stage, which the
    # crossing check would then see driving a port. SCAN_END_EXCLUDE names
    # such flops.
    set end [llength $segment]
    while {$end > 0 && [excluded_end [[lindex $segment $end-1] getName]]} {
      incr end -1
    }
    if {$end == 0} {
      utl::error FLW 912 "Scan stitch: chain [lindex $indexes $i] holds synchronizers only."
    }
    set segment [concat [lreplace $segment $end-1 $end-1] [list [lindex $segment $end-1]]]
    dict set chains [lindex $indexes $i] [lmap inst $segment { list $inst SCD Q }]
  }
}

# Wiring
set stitched 0
dict for {index elements} $chains {
  set net [port_net "scan_in\[$index\]"]
  foreach element $elements {
    lassign $element inst input output
    connect_input [$inst findITerm $input] $net
    set net [output_net [$inst findITerm $output]]
    incr stitched
  }
  drive_port $index $net [[lindex $elements end 0] getLocation]
  utl::info FLW 913 "Scan chain $index: [llength $elements] elements, ends at [[lindex $elements end 0] getName]."
  if {[llength $elements] > 1000} {
    utl::warn FLW 915 "Scan chain $index holds [llength $elements] flops, over 1000."
  }
}
global_connect
utl::info FLW 914 "Scan stitch: [dict size $chains] chains, $stitched elements."
