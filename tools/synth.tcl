# Synthesis of one level for the layout flow

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Without the LEF the estimate takes the library's wire load model, which
# more than doubles a large block on this kit.
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# Registers as written
# Constant, equal and complementary registers are kept, so that sign-off's
# rtl check and the equivalence check pair every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# A path in the file list counts from the project root, or else from the
# list's own folder.
proc list_path {path list} {
  if {[file exists $path]} {
    return $path
  }
  return [file join [file dirname $list] $path]
}

set list $::env(SYNTH_FILE_LIST)
set rtl_options [list -top $top]
set files {}
set channel [open $list r]
foreach line [split [read $channel] "\n"] {
  foreach word [regsub {//.*$|#.*$} $line ""] {
    if {[string match +incdir+* $word]} {
      foreach dir [lsearch -all -inline -not [lrange [split $word +] 2 end] {}] {
        lappend rtl_options -include [list_path $dir $list]
      }
    } else {
      lappend files [list_path $word $list]
    }
  }
}
close $channel
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files

# Constraints
set sdc_options {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
write_register_record -flat $out/$top.registers.tsv
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
