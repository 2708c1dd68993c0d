# Tie cells shared by neighbouring pins
# The flow's own repair gives every constant pin a tie cell of its own, which
# took about 800 cells a partition, most of them on the banks' mask and unused
# data pins. Instead the loads of each tie net are split into compact groups
# of at most TIE_GROUP_SIZE pins within TIE_GROUP_SPAN (half the perimeter of
# their box), and each group gets one tie cell at its centre. A constant net
# carries no transition, so only the fanout limit applies to it, and the span
# keeps the groups' wires off the crowded bank channels.
set block [ord::get_db_block]
set group_size $::env(TIE_GROUP_SIZE)
set group_span [ord::microns_to_dbu $::env(TIE_GROUP_SPAN)]

# Loads in rows, then along each row: a group takes the next load while it
# stays within the size and the span.
proc split_loads {loads size span} {
  set groups {}
  set group {}
  foreach load [lsort -integer -index 2 [lsort -integer -index 1 $loads]] {
    lassign $load term x y
    if {[llength $group] > 0} {
      set extent [expr {max($x, $max_x) - min($x, $min_x) + max($y, $max_y) - min($y, $min_y)}]
      if {[llength $group] < $size && $extent <= $span} {
        lappend group $load
        set min_x [expr {min($x, $min_x)}]
        set max_x [expr {max($x, $max_x)}]
        set min_y [expr {min($y, $min_y)}]
        set max_y [expr {max($y, $max_y)}]
        continue
      }
      lappend groups $group
    }
    set group [list $load]
    set min_x $x
    set max_x $x
    set min_y $y
    set max_y $y
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# TIE_GROUP_CELLS gives the tie-low cell and its pin, then the tie-high cell
# and its pin.
lassign $::env(TIE_GROUP_CELLS) low_cell low_pin high_cell high_pin
set tie_master [list [[ord::get_db] findMaster $low_cell] [[ord::get_db] findMaster $high_cell]]
set tie_pin [list $low_pin $high_pin]
set ties {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $low_cell} {
    lappend ties [list $inst 0]
  } elseif {$name eq $high_cell} {
    lappend ties [list $inst 1]
  }
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# Loads of each constant, through the buffers and inverters that repair put
# behind the ties before placement, which then go
set loads {{} {}}
set dropped {}
foreach entry $ties {
  lassign $entry tie value
  lappend dropped $tie
  set queue [list [list [output_net $tie] $value]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net value
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 960 "Tie groups: [$net getName] reaches a port."
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[string match $::env(TIE_GROUP_BUFFERS) $master]} {
        lappend dropped $inst
        lappend queue [list [output_net $inst] $value]
        continue
      }
      if {[string match $::env(TIE_GROUP_INVERTERS) $master]} {
        lappend dropped $inst
        lappend queue [list [output_net $inst] [expr {1 - $value}]]
        continue
      }
      lassign [$term getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lset loads $value end+1 [list $term [expr {int($x)}] [expr {int($y)}]]
    }
  }
}

# One tie cell a group
set created 0
foreach value {0 1} {
  set master [lindex $tie_master $value]
  set pin [lindex $tie_pin $value]
  foreach group [split_loads [lindex $loads $value] $group_size $group_span] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load term x y
      incr sum_x $x
      incr sum_y $y
    }
    set cell [odb::dbInst_create $block $master tie_group_$created]
    set group_net [odb::dbNet_create $block tie_group_net_$created]
    [$cell findITerm $pin] connect $group_net
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $group_net
    }
    $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $cell setPlacementStatus PLACED
    # Repair would give each pin its own tie again, so the groups are held.
    $group_net setDoNotTouch 1
    incr created
  }
}

foreach inst $dropped {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
global_connect
utl::info FLW 961 "Tie groups: [llength $ties] tie cells and [expr {[llength $dropped] - [llength $ties]}] buffers behind them replaced by $created ties of at most $group_size pins within $::env(TIE_GROUP_SPAN) um."
