# Bank clocks, before the tree
# The Liberty times B_DOUT from B_CLK alone, so B_BIST_CLK must arrive with
# it, and the registers that take the read data have about 1 ns to spare.
# Each bank's core-clock pins and those registers are therefore put behind
# one buffer of their own, and the branch below it is built here and held.
# Left to the whole tree, the branches were rebuilt with their sinks spread
# over other leaves (16 of one bank's 64 registers stayed behind its buffer).
set block [ord::get_db_block]
set bank_pins {B_CLK B_BIST_CLK A_BIST_CLK}
set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set bank_nets {}

proc pin_on_net {inst net} {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq $net} {
      return $term
    }
  }
  return ""
}

foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(BANK_MACRO)} continue
  set name [$bank getName]
  set clock [[$bank findITerm B_CLK] getNet]
  foreach pin $bank_pins {
    if {[[$bank findITerm $pin] getNet] ne $clock} {
      utl::error FLW 930 "Bank clocks: $name/$pin is not on the net of $name/B_CLK."
    }
  }

  # Data registers: the first registers behind B_DOUT, through any
  # buffers and enable logic that repair put in between
  set registers [dict create]
  set front {}
  foreach term [$bank getITerms] {
    if {[string match B_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend front [$term getNet]
    }
  }
  for {set depth 0} {$depth < 10 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[[$load getMaster] isBlock]} continue
        set clock_pin [pin_on_net $load $clock]
        if {$clock_pin ne ""} {
          dict set registers [$load getName] $clock_pin
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front [lsort -unique $next]
  }

  # Buffer at the middle of its loads
  set suffix [regsub -all {\W} [lindex [split $name .] 0] _]
  set bank_net [odb::dbNet_create $block "${suffix}_clock"]
  $bank_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "${suffix}_clock_buffer"]
  set sum_x 0
  set sum_y 0
  set loads [concat [lmap pin $bank_pins { $bank findITerm $pin }] [dict values $registers]]
  foreach term $loads {
    lassign [$term getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $term disconnect
    $term connect $bank_net
  }
  [$buffer findITerm A] connect $clock
  [$buffer findITerm X] connect $bank_net
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "Bank clocks: $name and [dict size $registers] data registers behind [$buffer getName]."
  lappend bank_nets $bank_net
}

# Bank branches
proc branch_cells {net} {
  set cells {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst {*}[branch_cells [$output getNet]]
      }
    }
  }
  return $cells
}

# The whole tree is built next, so each branch is held until the repair
# after it (cts_repair.tcl) is done.
clock_tree_synthesis -clk_nets [lmap net $bank_nets { $net getName }] {*}$::env(CTS_ARGS)
set ::bank_branches {}
foreach net $bank_nets {
  lappend ::bank_branches $net
  foreach inst [concat [list [[$net getFirstOutput] getInst]] [branch_cells $net]] {
    lappend ::bank_branches $inst
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} { lappend ::bank_branches [$term getNet] }
    }
  }
}
foreach object $::bank_branches {
  $object setDoNotTouch 1
}
