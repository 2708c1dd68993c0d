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

# TIE_GROUP_CELLS lists each tie cell with its output pin
array set tie_output $::env(TIE_GROUP_CELLS)
set ties {}
foreach inst [$block getInsts] {
  if {[info exists tie_output([[$inst getMaster] getName])]} {
    lappend ties $inst
  }
}

set created 0
set removed 0
foreach tie $ties {
  set master [$tie getMaster]
  set output $tie_output([$master getName])
  set net [[$tie findITerm $output] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $tie} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set location [[$term getInst] getLocation]
      lassign $location x y
    }
    lappend loads [list $term [expr {int($x)}] [expr {int($y)}]]
  }
  if {[llength $loads] <= 1} continue
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 960 "Tie groups: [$net getName] reaches a port."
  }

  foreach group [split_loads $loads $group_size $group_span] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load term x y
      incr sum_x $x
      incr sum_y $y
    }
    set cell [odb::dbInst_create $block $master tie_group_$created]
    set group_net [odb::dbNet_create $block tie_group_net_$created]
    [$cell findITerm $output] connect $group_net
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
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed
}
global_connect
utl::info FLW 961 "Tie groups: $removed tie nets split into $created ties of at most $group_size pins within $::env(TIE_GROUP_SPAN) um."
