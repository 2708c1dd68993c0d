# Functional ECO on the routed top
# The changed cones of the new synthesis (scripts/eco_cones.py) are copied
# into the routed database by name, the gates that then drive nothing are
# swept, and the new cells are placed into the free sites beside their
# pins with every other cell held, before their nets are routed.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CHANGE)

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit $::env(ECO_FANOUT_LIMIT)
set added {}
set joined {}
set touched {}

# The global router follows the edits from here, so that only the nets
# that change are routed again.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc eco_name {name} {
  return "eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

proc sinks {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New registers, as scan flops under their synthesized names
set new_registers {}
foreach item $eco_registers {
  lassign $item name master pins
  set twin [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
  if {$twin eq "NULL"} {
    utl::error FLW 980 "ECO: no scan twin of $master for $name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 981 "ECO: register $name is in the start database already."
  }
  # the database keeps a register's bus index escaped, as synthesis wrote it
  set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
  lappend added [$inst getName]
  lappend new_registers [$inst getName]
}

# Source nets of the cones in the routed database
set net_of {}
set ties {}
proc tie_net {value} {
  global block db ties added fanout_limit
  if {[dict exists $ties $value]} {
    set net [dict get $ties $value]
    if {[sinks $net] < $fanout_limit} {
      return $net
    }
  }
  set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set count [llength [lsearch -all $added eco_tie*]]
  set inst [odb::dbInst_create $block $master "eco_tie_${value}_$count"]
  lappend added [$inst getName]
  set net [odb::dbNet_create $block "eco_tie_${value}_net_$count"]
  [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  dict set ties $value $net
  return $net
}

foreach item $eco_sources {
  lassign $item net kind name
  switch $kind {
    pin {
      lassign [split $name /] inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 982 "ECO: source $name is not in the routed database."
      }
      set term [$inst findITerm $pin]
      if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block [eco_name "$inst_name $pin"]]
      }
      dict set net_of $net [$term getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 983 "ECO: no port $name."
      }
      dict set net_of $net [$bterm getNet]
    }
    constant {
      dict set net_of $net "constant $name"
    }
    default {
      utl::error FLW 984 "ECO: source $net of kind $kind."
    }
  }
}

proc routed_net {net} {
  global net_of block
  if {![dict exists $net_of $net]} {
    dict set net_of $net [odb::dbNet_create $block [eco_name "net $net"]]
  }
  set value [dict get $net_of $net]
  if {[string match "constant *" $value]} {
    return [tie_net [lindex $value 1]]
  }
  return $value
}

# Cone cells
foreach item $eco_cells {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 985 "ECO: cell $name ($master) not created."
  }
  lappend added [$inst getName]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [routed_net $net]
  }
}

# Changed endpoints and the new registers' data and outputs
set new_inputs {}
foreach item $eco_registers {
  lassign $item name master pins
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    if {[$term isOutputSignal]} {
      $term connect [routed_net $net]
    }
  }
}
set rewired 0
foreach item $eco_changed {
  lassign $item kind name net
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect [routed_net $net]
  } else {
    lassign [split $name /] inst_name pin
    set term [[$block findInst $inst_name] findITerm $pin]
    if {[$term getNet] ne "NULL"} {
      lappend touched [[$term getNet] getName]
      $term disconnect
    }
    $term connect [routed_net $net]
  }
  incr rewired
}

# Sweep: cells whose outputs drive nothing, until none is left, and the
# diodes of nets that lost every other pin
set swept {}
set protected [concat $added]
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs 0
    set driving 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      incr outputs
      set net [$term getNet]
      if {$net ne "NULL" && ([sinks $net] > 0 || [llength [$net getBTerms]] > 0)} {
        set driving 1
      }
    }
    if {$outputs > 0 && !$driving} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term isOutputSignal]} {
        lappend nets [$term getNet]
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [$term isInputSignal]} {
        lappend touched [[$term getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      foreach term [$net getITerms] {
        set other [$term getInst]
        if {[[$other getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend swept "[$other getName] [[$other getMaster] getName]"
          odb::dbInst_destroy $other
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set file [open $::env(ECO_SWEPT) w]
puts $file [join [lsort $swept] "\n"]
close $file

# Target places: each new cell moves to the mean of the placed pins on its
# nets, a few rounds, so that chains of new cells settle between their ends.
set place {}
foreach name $added {
  dict set place $name {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $place $other_name]} {
          set point [dict get $place $other_name]
          if {$point eq {}} continue
        } elseif {[$other_inst isPlaced]} {
          set point [center $other_inst]
        } else {
          continue
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Clock and reset pins of the new registers
# A new sink joins the net of a sibling register with room under the
# fanout limit. For the clock, among such leaves near the register, the one
# whose sinks have the most hold slack takes it, since the added load makes
# their clock later; where no leaf near it has room, a copy of the nearest
# leaf's buffer is added under the same parent.
estimate_parasitics -placement
set tree_nets {}
foreach {root siblings} $eco_trees {
  dict set tree_nets $root $siblings
}
set clock_reach [expr {$::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
set leaf_nets {}
foreach item $eco_joins {
  dict set leaf_nets "[lindex $item 2] [lindex $item 1]" {}
}
foreach item $eco_joins {
  lassign $item name pin root
  set inst [$block findInst $name]
  lassign [dict get $place [$inst getName]] x y
  set candidates {}
  foreach buffer_net [dict get $leaf_nets "$root $pin"] {
    lassign [dict get $place [lindex $buffer_net 0]] bx by
    dict set candidates [[lindex $buffer_net 1] getName] \
      [list [expr {abs($bx - $x) + abs($by - $y)}] [lindex $buffer_net 1]]
  }
  foreach sibling [dict get $tree_nets $root] {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} continue
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {![dict exists $candidates [$net getName]] || $distance < [lindex [dict get $candidates [$net getName]] 0]} {
      dict set candidates [$net getName] [list $distance $net]
    }
  }
  set nearest {}
  foreach {net_name entry} $candidates {
    lappend nearest [list {*}$entry $net_name]
  }
  set nearest [lsort -real -index 0 $nearest]
  if {[llength $nearest] == 0} {
    utl::error FLW 986 "ECO: no net of tree $root for $name/$pin."
  }
  set closest [lindex $nearest 0 0]
  set choice ""
  set best_slack ""
  foreach entry $nearest {
    lassign $entry distance net net_name
    if {$distance > $closest + $clock_reach} break
    if {[sinks $net] >= $fanout_limit} continue
    if {$pin ne "CLK"} {
      set choice $net
      break
    }
    set slack 1e9
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set sink [$term getInst]
      set data [$sink findITerm D]
      if {$data eq "NULL"} continue
      set value [get_property [get_pins "[$sink getName]/D"] slack_min]
      if {$value ne "" && $value < $slack} {
        set slack $value
      }
    }
    if {$choice eq "" || $slack > $best_slack} {
      set choice $net
      set best_slack $slack
    }
  }
  if {$choice eq ""} {
    # the nearest leaf whose parent net has room
    set driver ""
    foreach entry $nearest {
      set leaf [lindex $entry 1]
      foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} {
          set leaf_driver [$term getInst]
          foreach input [$leaf_driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [sinks [$input getNet]] < $fanout_limit} {
              set driver $leaf_driver
            }
          }
        }
      }
      if {$driver ne ""} break
    }
    if {$driver eq ""} {
      utl::error FLW 987 "ECO: no net of tree $root for $name/$pin whose driver's parent has room."
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_leaf_buffer_$leaf_buffers"]
    incr leaf_buffers
    lappend added [$buffer getName]
    dict set place [$buffer getName] [list $x $y]
    set choice [odb::dbNet_create $block "eco_leaf_net_$leaf_buffers"]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        [$buffer findITerm [[$term getMTerm] getName]] connect [$term getNet]
      } elseif {[$term isOutputSignal]} {
        [$buffer findITerm [[$term getMTerm] getName]] connect $choice
      }
    }
    $choice setSigType [[lindex $nearest 0 1] getSigType]
    dict lappend leaf_nets "$root $pin" [list [$buffer getName] $choice]
  }
  [$inst findITerm $pin] connect $choice
  lappend touched [$choice getName]
  lappend joined [list $name $pin [$choice getName] [sinks $choice] $best_slack]
}

# Scan: each new register goes into the chain ahead of the nearest scan
# flop of the same clock, on that flop's scan-enable net if it has room.
set clock_siblings {}
foreach item $eco_joins {
  lassign $item name pin root
  if {$pin eq "CLK"} {
    set clock_siblings [dict get $tree_nets $root]
  }
}
set stitched {}
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  set nearest {}
  foreach sibling $clock_siblings {
    set other [$block findInst $sibling]
    if {$other eq "NULL" || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
    set scan_in [[$other findITerm SCD] getNet]
    set enable [[$other findITerm SCE] getNet]
    if {$scan_in eq "NULL" || $enable eq "NULL"} continue
    lassign [center $other] ox oy
    lappend nearest [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set target ""
  foreach entry [lsort -real -index 0 $nearest] {
    set other [lindex $entry 1]
    if {[sinks [[$other findITerm SCE] getNet]] < $fanout_limit} {
      set target $other
      break
    }
  }
  if {$target eq ""} {
    utl::error FLW 988 "ECO: no scan flop near $name whose enable net has room."
  }
  set next_in [$target findITerm SCD]
  set chain_net [$next_in getNet]
  [$inst findITerm SCE] connect [[$target findITerm SCE] getNet]
  $next_in disconnect
  [$inst findITerm SCD] connect $chain_net
  $next_in connect [[$inst findITerm Q] getNet]
  lappend touched [$chain_net getName]
  lappend stitched [list $name [$target getName]]
}

# Placement
# The fill and decap cells are taken out, to be placed again after the
# repair on routed wires, and every other cell is locked while the new ones
# are legalized and repaired. Fill cells are named by their place, so those
# away from the change come back under the same names.
remove_fillers
set status {}
set before {}
set masters {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set before [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $added {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
proc legalize {} {
  global block status masters
  foreach {name value} $status {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [dict get $masters $name]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  foreach {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
}

# New cells stay in the band below the partitions. Targets in the rows of
# the channels between them, pulled up by partition pins there, are moved
# down to the band, and the channels are blocked while the new cells are
# placed: legalization had moved cells placed there up to 560 um, and wires
# from them back to the band held the copied read mux at the limit.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(ECO_PARTITION)} {
    lappend partitions [$inst getBBox]
  }
}
set band_top [tcl::mathfunc::min {*}[lmap box $partitions { $box yMin }]]
set band_limit [expr {$band_top - 2 * $row_height}]
foreach name $added {
  lassign [dict get $place $name] x y
  if {$y > $band_limit} {
    dict set place $name [list $x $band_limit]
    set inst [$block findInst $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$band_limit - $row_height / 2}]
  }
}
set boxes [lsort -integer -index 0 [lmap box $partitions { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
set channels {}
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lappend channels [odb::dbBlockage_create $block [lindex $left 2] $band_top [lindex $right 0] [lindex $left 3]]
}

# The placer spreads the new cells from their targets over the free sites,
# by wire length, with every other cell fixed.
foreach {name value} $status {
  [$block findInst $name] setPlacementStatus FIRM
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -skip_io
foreach {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
legalize

# Slew, capacitance and fanout of the new nets before routing, on placed
# wires. Timing is repaired on the routed and extracted wires alone, since
# placed wires read old paths wrongly and a repair on them rebuilt old
# logic that meets timing.
estimate_parasitics -placement
repair_design

# Setup of the new paths on placed wires. Every old cell, and every net
# without a pin on a new one, is held for it, so that it sizes and buffers
# the new logic alone.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set fresh 0
  foreach term [$net getITerms] {
    if {[dict exists $new_cells [[$term getInst] getName]]} {
      set fresh 1
      break
    }
  }
  if {!$fresh} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
foreach object $held {
  $object setDoNotTouch 0
}
legalize
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

set moved {}
set resized {}
set removed {}
foreach {name location} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    lappend resized $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    lappend added [$inst getName]
  }
}

# Report of the change
set file [open $::env(ECO_REPORT) w]
puts $file "cells_added [llength $added]"
puts $file "cells_swept [llength $swept]"
puts $file "endpoints_rewired $rewired"
puts $file "cells_resized [llength $resized]"
puts $file "cells_removed_by_repair [llength $removed]"
puts $file "leaf_buffers $leaf_buffers"
puts $file "cells_moved [llength $moved]"
foreach name [lsort $added] {
  puts $file "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $joined {
  puts $file "joined [join $entry { }]"
}
foreach entry $stitched {
  puts $file "stitched [join $entry { }]"
}
foreach name $moved {
  puts $file "moved $name"
}
foreach name $resized {
  puts $file "resized $name"
}
close $file
utl::info FLW 989 "ECO: [llength $added] cells added, [llength $swept] swept, $rewired endpoints rewired, [llength $moved] cells moved."

# Routes of every net that lost or gained a pin
foreach name $added {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      lappend touched [[$term getNet] getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 990 "ECO: $rerouted nets to route."
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 30 -verbose 0
check_antennas
write_db $::env(ECO_OUT_ODB)
