# Registers of partition outputs beside their pins, ahead of placement repair
# Global placement pulls each partition's quiesce_ack_q flop towards the BIST
# controller, up to a millimetre from the bist_quiesce_ack pin it samples.
# Each register fed by one of PARTITION_PIN_REGISTERS goes just outside the
# partition's edge at its pin, a row beyond the diodes' rows; detailed
# placement legalizes it.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $::env(TRUNK_CLEARANCE)]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MACRO)} {
    lappend partitions $inst
  }
}
set repeaters {}
foreach lib_cell [get_lib_cells -quiet {*/sg13g2_buf_* */sg13g2_inv_*}] {
  lappend repeaters [get_name $lib_cell]
}
foreach inst $partitions {
  set box [$inst getBBox]
  foreach pin_name $::env(PARTITION_PIN_REGISTERS) {
    set term [$inst findITerm $pin_name]
    set registers {}
    set nets [list [$term getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[[$cell getMaster] isSequential]} {
          lappend registers $cell
        } elseif {[[$cell getMaster] getName] in $repeaters} {
          foreach it [$cell getITerms] {
            if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
              lappend nets [$it getNet]
            }
          }
        }
      }
    }
    if {[llength $registers] != 1} {
      utl::error FLW 980 "Partition pin [$inst getName]/$pin_name: [llength $registers] registers behind it, not one."
    }
    set register [lindex $registers 0]
    set height [[$register getMaster] getHeight]
    lassign [$term getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $clearance - 3 * $height}]
    } else {
      set y [expr {[$box yMax] + $clearance + $height}]
    }
    set x [expr {$x - [[$register getMaster] getWidth] / 2}]
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    utl::info FLW 981 [format "Partition pin %s/%s: %s placed at (%.1f, %.1f)." [$inst getName] $pin_name \
      [$register getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
