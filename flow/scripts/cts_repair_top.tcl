# Repair after the top's trees

# The top's tree behind the trunk's tap is delayed until its registers'
# mean arrival at TRUNK_BALANCE_CORNER equals that of the partitions'
# registers, which is the arrival at the partition pins plus the
# partitions' own mean latency (PARTITION_LATENCY_SLOW and _FAST, from the
# routed partition on sign-off's extraction). We balance at the fast corner,
# where hold is thin. The delay cells scale more from fast to slow than the
# partitions' trees, so the top's registers then come late at the slow
# corner, where setup across the boundary has room. The trunk's long wires
# come out slower on sign-off's extraction than on the estimate here, so the
# target is later by TRUNK_SIGNOFF_ALLOWANCE, which the routed trunk checks.
set block [ord::get_db_block]
estimate_parasitics -placement
set ::balance $::env(TRUNK_BALANCE_CORNER)
set latency(slow) $::env(PARTITION_LATENCY_SLOW)
set latency(fast) $::env(PARTITION_LATENCY_FAST)

proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 942 "Clock trunk: no core_clk arrival at [get_full_name $pin]."
}

set registers {}
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  lappend registers $pin
}
proc mean_arrival {pins {corner ""}} {
  if {$corner eq ""} {
    set corner $::balance
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MACRO)} {
    lappend partition_pins [get_pins [$inst getName]/core_clk]
  }
}
set target [expr {[mean_arrival $partition_pins] + $latency($::balance) + $::env(TRUNK_SIGNOFF_ALLOWANCE)}]

# Delay cells go ahead of the tap, which keeps driving the tree, coarse
# ones first. A cell that overshoots the target by more than half a fine
# step is taken out again, and its kind is then used no more.
set tap [$block findInst clock_trunk_tap_buffer]
set tap_input [$tap findITerm A]
set masters(coarse) [[ord::get_db] findMaster $::env(TRUNK_DELAY_CELL)]
set masters(fine) [[ord::get_db] findMaster $::env(TRUNK_FINE_CELL)]
set kinds {coarse fine}
set fine_step $::env(TRUNK_FINE_STEP)
set mean [mean_arrival $registers]
set count 0
for {set tries 0} {$tries < 60 && [llength $kinds] > 0} {incr tries} {
  if {$target - $mean < $fine_step / 2} break
  set kind [lindex $kinds 0]

  set feed [$tap_input getNet]
  set feed_held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $tap setDoNotTouch 0
  set net [odb::dbNet_create $block clock_trunk_delay_$tries]
  $net setSigType CLOCK
  $tap_input disconnect
  $tap_input connect $net
  set cell [odb::dbInst_create $block $masters($kind) clock_trunk_delay_${tries}_buffer]
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  lassign [$tap getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
  set before $mean
  set mean [mean_arrival $registers]

  if {$mean - $target > $fine_step / 2} {
    odb::dbInst_destroy $cell
    $tap_input disconnect
    $tap_input connect $feed
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    set mean $before
    set kinds [lrange $kinds 1 end]
  } else {
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
    if {$kind eq "fine"} {
      set fine_step [expr {max($mean - $before, 0.01)}]
    }
  }
  $feed setDoNotTouch $feed_held
  $tap setDoNotTouch 1
}
utl::info FLW 943 [format "Clock trunk: %d delay cells; top registers' mean arrival %.3f ns against %.3f ns (%s)." \
  $count $mean $target $::balance]

# The estimate's balance at both corners, which the routed trunk is held to
set record [open $::env(REPORTS_DIR)/trunk_balance.txt w]
puts $record [format "allowance %s %.4f" $::balance $::env(TRUNK_SIGNOFF_ALLOWANCE)]
foreach corner {slow fast} {
  set top [mean_arrival $registers $corner]
  set partitions [expr {[mean_arrival $partition_pins $corner] + $latency($corner)}]
  puts $record [format "estimate %s top %.4f partitions %.4f imbalance %.4f" $corner $top $partitions [expr {$top - $partitions}]]
}
close $record
detailed_placement

# Port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is built, so they are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::env(FIGURES_FILE) $::env(REPORTS_DIR)/figures_cts.txt
source [file join [file dirname [info script]] report_figures.tcl]
