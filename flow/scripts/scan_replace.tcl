# Scan flops for the registers of the scanned clocks
# The flops are swapped here, before the power grid, because the tool's own
# scan_replace crashes on this kit once the grid exists. The twin has two
# more pins (SCD, SCE), so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach clock $::env(SCAN_CLOCKS) {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set old [sta::sta_to_db_inst $register]
    set master_name [[$old getMaster] getName]
    if {[[$old getMaster] isBlock] || [string match sg13g2_sdf* $master_name]} continue
    set twin [$db findMaster [regsub {^sg13g2_df} $master_name sg13g2_sdf]]
    if {![string match sg13g2_df* $master_name] || $twin eq "NULL"} {
      lappend kept "[$old getName] ($master_name)"
      continue
    }

    set name [$old getName]
    set new [odb::dbInst_create $block $twin "${name}__scan"]
    foreach term [$old getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        [$new findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    [$new findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $old
    $new rename $name
    incr swapped
  }
}

utl::info FLW 901 "Scan replace: $swapped flops swapped."
if {[llength $kept] > 0} {
  utl::error FLW 902 "Scan replace: no scan twin for [join $kept {, }]."
}
