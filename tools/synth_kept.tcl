# Synthesis of one level with every module kept, for cells by unit
# synth.tcl runs unchanged, so that libraries, constraints and options are the
# flow's. Its read_rtl is preceded by keeping every module, optimised across
# the borders, and its netlist is written flat with each made-up name
# beginning with the path of its module (u_proj._12_).

rename read_rtl flow_read_rtl
proc read_rtl {args} {
  set_keep_hierarchy -all -across
  flow_read_rtl {*}$args
}

rename write_netlist flow_write_netlist
proc write_netlist {file} {
  flow_write_netlist -flat -paths $file
}

source [file join [file dirname [info script]] synth.tcl]

# The operators as built, for the forms of the products
report_estimate > [file join $::env(SYNTH_OUT) synth_estimate.rpt]
