# Antenna diodes at the partitions' inputs
# The partition's LEF gives the metal that each input carries inside the
# block, and sign-off adds it to the top's wire: one scan input read a ratio
# of 335 against 200 where the router's own check found none. A diode beside
# each input pin, on the pin's net, drains the charge of both. Clock nets
# are left alone, since the trunk is held and its wires are short at the pins.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
set clearance [ord::microns_to_dbu $::env(TRUNK_CLEARANCE)]
set pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MACRO)} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    dict lappend pins [$net getName] $term
  }
}

# Diodes go two rows below a partition's clearance or just above it; a cell
# given more rows goes that much farther out.
proc pin_spot {term {rows 0}} {
  set box [[$term getInst] getBBox]
  set height [$::diode getHeight]
  lassign [$term getAvgXY] found x y
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - $::clearance - (2 + $rows) * $height}]
  } else {
    set y [expr {[$box yMax] + $::clearance + $rows * $height}]
  }
  return [list $x $y]
}

# A net that its diodes would take past the kit's fanout limit gives the
# farthest of its partition pins a buffer beside the pin, which drives the
# pin and its diode. Left to the repair on the global routes, the net is
# split there along with every net near the limit.
set ::diode $diode
set ::clearance $clearance
set buffer_master [lindex [get_lib_cells */$::env(PARTITION_PIN_BUFFER)] 0]
set buffered 0
dict for {net_name terms} $pins {
  set net [$block findNet $net_name]
  set loads 0
  set driver_x 0
  set driver_y 0
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      incr loads
    } elseif {[$it isOutputSignal]} {
      lassign [$it getAvgXY] found driver_x driver_y
    }
  }
  set excess [expr {$loads + [llength $terms] - $::env(FANOUT_LIMIT)}]
  if {$excess <= 0} continue
  set by_distance {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term]
  }
  foreach entry [lrange [lsort -decreasing -integer -index 0 $by_distance] 0 [expr {$excess - 1}]] {
    set term [lindex $entry 1]
    lassign [pin_spot $term 1] x y
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name partition_pin_buffer -net_name partition_pin
    incr buffered
  }
}

set count 0
dict for {net_name terms} $pins {
  foreach term $terms {
    lassign [pin_spot $term] x y
    set cell [odb::dbInst_create $block $diode partition_diode_$count]
    [$cell findITerm A] connect [$term getNet]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
  }
}
global_connect
detailed_placement
utl::info FLW 950 "Partition diodes: $count inputs of the partitions, $buffered of them behind a buffer of their own."
