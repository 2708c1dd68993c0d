# Trunk wires at the trunk's width into its buffers' pins
# The router keeps a net of a non-default rule at the default width inside a
# box three tracks around each pin's access points (TAPER in DEF), and at
# the outputs of the trunk's buffers that box can reach more than 2 um from
# the access point it takes. The trunk must keep twice the minimum width, so
# each tapered straight piece of wire on the trunk's nets gets the rule's
# width where the rule's spacing to every other shape on its layer is free:
# other nets' wires and vias, special nets, ports, and the pins and
# obstructions of instances, its own pins among them. Where only other
# signal nets' wires stand in the way of a piece longer than
# TAPERS_REROUTE_LENGTH, the piece is widened all the same and those nets are
# written to TAPERS_BLOCKERS, to be routed again around it. A shorter piece
# is the entry to a pin, which the trunk-width check leaves out, and is not
# worth a net routed again: once, a long net routed again that way came out
# in pieces. A piece with anything else in the way stays as it is, and the
# trunk-width check then shows it.
#
# Environment: TAPERS_ODB (read, then written in place), TAPERS_RULE (the
# trunk's non-default rule), TAPERS_BLOCKERS (written, one net a line),
# TAPERS_REROUTE_LENGTH (um)

read_db $::env(TAPERS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule $::env(TAPERS_RULE)]
if {$rule eq "NULL"} {
  utl::error FLW 960 "Trunk tapers: no non-default rule $::env(TAPERS_RULE)."
}

# The rule's width and spacing by layer
set layer_rules [dict create]
foreach layer_rule [$rule getLayerRules] {
  dict set layer_rules [[$layer_rule getLayer] getName] $layer_rule
}

# Every path of a wire, as the decoder gives it. A path is a list of
# {layer type rule items}, and an item one of {point x y}, {ext x y e},
# {via name}, {tech_via name}, {rect x1 y1 x2 y2}, {iterm}, {bterm}. Junctions,
# shorts and virtual wires are not expected on the trunk.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lset path 2 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      lset path 3 [concat [lindex $path 3] [list [list point $x $y]]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y e
      lset path 3 [concat [lindex $path 3] [list [list ext $x $y $e]]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lset path 3 [concat [lindex $path 3] [list [list via [$decoder getVia]]]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset path 3 [concat [lindex $path 3] [list [list tech_via [$decoder getTechVia]]]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      lset path 3 [concat [lindex $path 3] [list [list rect $x1 $y1 $x2 $y2]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lset path 3 [concat [lindex $path 3] [list [list iterm [$decoder getITerm]]]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lset path 3 [concat [lindex $path 3] [list [list bterm [$decoder getBTerm]]]]
    } else {
      utl::error FLW 961 "Trunk tapers: [[$wire getNet] getName] holds a junction, short or virtual wire (opcode $op)."
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

# A tapered straight piece: one layer, two points, no via
proc taper_piece {path} {
  lassign $path layer type path_rule items
  set items [lsearch -all -inline -not -regexp $items {^(iterm|bterm) }]
  if {$path_rule ne "NULL" || [llength $items] != 2} {
    return {}
  }
  lassign $items first second
  if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} {
    return {}
  }
  lassign $first - x1 y1
  lassign $second - x2 y2
  return [list $x1 $y1 $x2 $y2]
}

# The piece's rectangle at a width, with half the width past each end
proc piece_box {piece width} {
  lassign $piece x1 y1 x2 y2
  set half [expr {$width / 2}]
  list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc boxes_near {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 + $gap && $bx1 < $ax2 + $gap && $ay1 < $by2 + $gap && $by1 < $ay2 + $gap}
}

# A wire shape or special box on a layer, a via by its box where either of
# its layers is that one
proc on_layer {shape layer} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
    }
    if {$via eq "NULL"} {
      return 0
    }
    return [expr {[[$via getBottomLayer] getName] eq $layer || [[$via getTopLayer] getName] eq $layer}]
  }
  set shape_layer [$shape getTechLayer]
  expr {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer}
}

proc any_near {shapes layer box gap} {
  foreach shape $shapes {
    if {[on_layer $shape $layer] && [boxes_near [box_of $shape] $box $gap]} {
      return 1
    }
  }
  return 0
}

# Shapes of a layer within reach of a box: other nets' wires, special nets,
# ports, and instances' pins and obstructions, the net's own pins included
proc others_near {box layer gap own_net} {
  set found {}
  lassign $box x1 y1 x2 y2
  set reach [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
  foreach net [$::block getNets] {
    if {$net eq $own_net} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set bbox [$wire getBBox]
      if {$bbox ne "NULL" && [boxes_near [box_of $bbox] $reach 0]} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
          if {![on_layer $shape $layer]} continue
          set other [box_of $shape]
          if {[boxes_near $other $box $gap]} {
            lappend found "net [$net getName]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      if {[any_near [$swire getWires] $layer $box $gap]} {
        lappend found "special net [$net getName]"
      }
    }
  }
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[any_near [$bpin getBoxes] $layer $box $gap]} {
        lappend found "port [$bterm getName]"
      }
    }
  }
  foreach inst [$::block getInsts] {
    set ibox [$inst getBBox]
    if {![boxes_near [box_of $ibox] $box $gap]} continue
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend shapes [list $geometry "pin [$inst getName]/[$mterm getName]"]
        }
      }
    }
    foreach geometry [$master getObstructions] {
      lappend shapes [list $geometry "obstruction of [$inst getName]"]
    }
    foreach item $shapes {
      lassign $item geometry what
      set geometry_layer [$geometry getTechLayer]
      if {$geometry_layer eq "NULL" || [$geometry_layer getName] ne $layer} continue
      set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $rect
      if {[boxes_near [box_of $rect] $box $gap]} {
        lappend found $what
      }
    }
  }
  return [lsort -unique $found]
}

proc path_write {encoder path} {
  lassign $path layer type path_rule items
  if {$path_rule eq "NULL"} {
    $encoder newPath $layer $type
  } else {
    $encoder newPath $layer $type $path_rule
  }
  foreach item $items {
    switch [lindex $item 0] {
      point {
        $encoder addPoint [lindex $item 1] [lindex $item 2]
      }
      ext {
        $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
      }
      via {
        $encoder addVia [lindex $item 1]
      }
      tech_via {
        $encoder addTechVia [lindex $item 1]
      }
      rect {
        $encoder addRect {*}[lrange $item 1 4]
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
    }
  }
}

set widened 0
set kept 0
set trunk_nets 0
set blockers {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule} continue
  incr trunk_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [wire_paths $wire]
  set changed 0
  set index 0
  foreach path $paths {
    set piece [taper_piece $path]
    if {[llength $piece]} {
      lassign $piece x1 y1 x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set layer [lindex $path 0]
      set name [$layer getName]
      if {$length > 0 && [dict exists $layer_rules $name]} {
        set layer_rule [dict get $layer_rules $name]
        set box [piece_box $piece [$layer_rule getWidth]]
        set near [others_near $box $name [$layer_rule getSpacing] $net]
        set where "[$net getName] $name ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) to\
          ([ord::dbu_to_microns $x2], [ord::dbu_to_microns $y2]), [ord::dbu_to_microns $length] um"
        set nets_only [expr {[llength $near] > 0 && [llength [lsearch -all -inline -not $near {net *}]] == 0
          && $length > [ord::microns_to_dbu $::env(TAPERS_REROUTE_LENGTH)]}]
        if {$nets_only} {
          lset paths $index 2 $layer_rule
          puts "trunk tapers: widened $where to [ord::dbu_to_microns [$layer_rule getWidth]] um over\
            [join $near {, }], routed again"
          foreach item $near {
            lappend blockers [lindex $item 1]
          }
          incr changed
          incr widened
        } elseif {[llength $near]} {
          puts "trunk tapers: kept $where, within the rule's spacing of [join $near {, }]"
          incr kept
        } else {
          lset paths $index 2 $layer_rule
          puts "trunk tapers: widened $where to [ord::dbu_to_microns [$layer_rule getWidth]] um"
          incr changed
          incr widened
        }
      }
    }
    incr index
  }
  if {$changed} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      path_write $encoder $path
    }
    $encoder end
  }
}
if {!$trunk_nets} {
  utl::error FLW 962 "Trunk tapers: no net has the rule $::env(TAPERS_RULE)."
}
set blockers [lsort -unique $blockers]
set file [open $::env(TAPERS_BLOCKERS) w]
foreach name $blockers {
  puts $file $name
}
close $file
puts "trunk tapers: $widened widened, $kept kept on $trunk_nets nets, [llength $blockers] nets to route again"
write_db $::env(TAPERS_ODB)
