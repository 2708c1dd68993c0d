# Repair after the clock tree

# Bank clock pins on one leaf
# B_BIST_CLK and A_BIST_CLK go back to the net of B_CLK should the tree
# have split them.
set block [ord::get_db_block]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(BANK_MACRO)} continue
  set leaf [[$bank findITerm B_CLK] getNet]
  foreach pin {B_BIST_CLK A_BIST_CLK} {
    set term [$bank findITerm $pin]
    if {[$term getNet] ne $leaf} {
      utl::warn FLW 932 "Bank clocks: [$bank getName]/$pin moved to [$leaf getName]."
      $term disconnect
      $term connect $leaf
    }
  }
}

if {[info exists ::env(BANK_CLOCK_LEAD)] && $::env(BANK_CLOCK_LEAD) > 0} {
  source [file join [file dirname [info script]] bank_taps.tcl]
}

# Port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is built, so they are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Bank branches free again
foreach object $::bank_branches {
  $object setDoNotTouch 0
}

set ::env(FIGURES_FILE) $::env(REPORTS_DIR)/figures_cts.txt
source [file join [file dirname [info script]] report_figures.tcl]
