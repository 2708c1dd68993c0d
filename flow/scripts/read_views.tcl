# Hand-off views of one level read back at one corner
# Each step prints "readback: NAME" when it starts, and a problem as
# "readback fail: ...", so that a session that stops early or a check that
# finds something can be told from the log.
set design $::env(READ_DESIGN)
set views $::env(READ_DIR)
set corner $::env(READ_CORNER)

puts "readback: lef"
foreach lef $::env(READ_LEFS) {
  read_lef $lef
}
read_lef $views/$design.lef

puts "readback: liberty"
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_liberty $views/${design}_$corner.lib

puts "readback: netlist"
read_verilog $views/$design.v
link_design $design

# Parasitics
# A driver that reaches no load (the banks' unused A_DOUT) has no wire to
# annotate, so only loaded ones count.
puts "readback: spef"
read_spef $views/${design}_$corner.spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set kind ""
set counts {}
set unloaded 0
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S.*?)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set loads [expr {$driver eq "" ? 0 : [llength [get_fanout -from $driver -pin_levels 1]] - 1}]
  if {$kind ne "unannotated" || $loads > 0} {
    puts "readback fail: $kind driver $name with $loads loads"
  } else {
    incr unloaded
  }
}
if {[dict size $counts] != 2} {
  puts "readback fail: no annotation counts in the timer's report"
} else {
  puts "readback: [dict get $counts unannotated] drivers without parasitics, $unloaded of them without loads"
}

foreach mode $::env(READ_MODES) {
  puts "readback: sdc $mode"
  read_sdc -mode $mode $views/${design}_${mode}_$corner.sdc
}

# Ports of the netlist against the LEF and Liberty views
puts "readback: ports"
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}

set master [[ord::get_db] findMaster $design]
set pins {}
set supplies {}
if {$master eq "NULL"} {
  puts "readback fail: no macro $design in $views/$design.lef"
} else {
  foreach pin [$master getMTerms] {
    set direction [string map {inout bidirect} [string tolower [$pin getIoType]]]
    if {[$pin getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box [concat {*}[lmap shape [$pin getMPins] { $shape getGeometry }]] { [$box getTechLayer] getName }]]
      if {![llength $layers]} {
        puts "readback fail: supply pin [$pin getName] of $design.lef has no shapes"
      }
      dict set supplies [$pin getName] $layers
    } else {
      dict set pins [$pin getName] $direction
    }
  }
}
if {![dict size $supplies]} {
  puts "readback fail: $design.lef has no supply pins"
}
dict for {name layers} $supplies {
  puts "readback: supply $name on $layers"
}

set cells [get_lib_cells -quiet ${design}_$corner/$design]
set lib_pins {}
if {[llength $cells] != 1} {
  puts "readback fail: ${design}_$corner.lib has no cell $design"
} else {
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
}

foreach {view found} [list $design.lef $pins ${design}_$corner.lib $lib_pins] {
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      puts "readback fail: $view lacks the netlist's port $name"
    } elseif {[dict get $found $name] ne $direction} {
      puts "readback fail: $view has $name as [dict get $found $name], the netlist as $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} {
      puts "readback fail: $view has $name, which the netlist lacks"
    }
  }
}

# Supply ports of the netlist for LVS
set stream [open $views/$design.pg.v r]
set declared [lsort [lmap {line name} [regexp -all -inline -line {^\s*inout\s+(\S+)\s*;} [read $stream]] { set name }]]
close $stream
set expected [lsort [concat [dict keys $supplies] [dict keys [dict filter $ports value bidirect]]]]
if {$declared ne $expected} {
  puts "readback fail: $design.pg.v has the inout ports {$declared}, where $design.lef has {$expected}"
}
puts "readback: [dict size $ports] ports in $design.v, $design.lef and ${design}_$corner.lib"

puts "readback: end"
