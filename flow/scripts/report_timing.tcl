# Placed timing at the slow corner
# The constraints carry the uncertainty and the 5% derate on cells and nets.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_DIR)
file mkdir $out
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $out/hold_paths.rpt
report_clock_min_period > $out/clock_period.rpt

# Figures
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set figures [open $out/figures.txt w]
puts $figures "design $::env(DESIGN_NAME)"
puts $figures [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $figures "placed_cells $cells"
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "core_area_um2 %.0f" $core_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts [exec cat $out/figures.txt]
