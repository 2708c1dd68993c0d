# Paths of the registers on the clock nets that the ECO changed, on
# sign-off's extraction, one corner a session
# A new sink on a leaf, or a new leaf buffer on a parent, makes the other
# sinks of that net later, so hold into them and setup out of them are
# reported here, beside the new registers themselves.
set corner $::env(LEAVES_CORNER)
foreach lib $::env(LEAVES_LIBS) {
  read_liberty $lib
}
read_db $::env(LEAVES_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] signoff_extraction.tcl]
signoff_extract $::env(LEAVES_DIR)/$corner.spef $::env(LEAVES_CUT_OHMS) $::env(LEAVES_RULES) $::env(LEAVES_CAP_SCALE)

set ::clock_tree_built 1
read_sdc $::env(LEAVES_SDC)
set_propagated_clock [all_clocks]

# Changed nets: the leaves that took a new register, and the parents of the
# new leaf buffers
set nets {}
set file [open $::env(LEAVES_REPORT) r]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "joined" && [lindex $line 2] eq "CLK"} {
    lappend nets [lindex $line 3]
  }
}
close $file
foreach inst [$block getInsts] {
  if {[string match eco_leaf_buffer_* [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend nets [[$term getNet] getName]
      }
    }
  }
}
set nets [lsort -unique $nets]
if {![llength $nets]} {
  utl::error FLW 995 "Clock leaves: no changed clock net in $::env(LEAVES_REPORT)."
}

# Their registers, through every clock buffer below them
set registers {}
set pending $nets
set seen {}
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 996 "Clock leaves: no net $name."
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[$inst findITerm D] ne "NULL"} {
      dict set registers [$inst getName] [[$term getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [[$output getNet] getName]
      }
    }
  }
}
set data {}
set clocks {}
foreach {name pin} $registers {
  lappend data [get_pins "$name/D"]
  lappend clocks [get_pins "$name/$pin"]
}

set out $::env(LEAVES_DIR)/$corner.txt
set channel [open $out w]
puts $channel "clock nets [llength $nets]: [join $nets { }]"
puts $channel "registers [llength $data] on [dict size $seen] clock nets"
close $channel
with_output_to_variable hold {
  report_checks -path_delay min -to $data -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
}
with_output_to_variable setup {
  report_checks -path_delay max -from $clocks -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
}
set channel [open $out a]
puts $channel "hold into them\n$hold"
puts $channel "setup out of them\n$setup"
close $channel
