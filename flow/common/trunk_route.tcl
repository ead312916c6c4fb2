# Clock trunk reroute helpers

# Return 1 if a clock net clocks no register or macro directly, so that it belongs to the trunk
# This is the rule report's own test of a trunk net.
proc is_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Return the routed signal nets as two lists, the trunk's and the rest
proc split_trunk_nets {block} {
  set trunk {}
  set other {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[is_trunk_net $net]} {
      lappend trunk $net
    } elseif {[$net getWire] ne "NULL"} {
      lappend other $net
    }
  }
  return [list $trunk $other]
}

# Return the spacing that a net's non-default rule adds on each layer above M1, in dbu, as a dict by layer
proc rule_extra_spacing {net} {
  set rule [$net getNonDefaultRule]
  set extra {}
  if {$rule eq "NULL"} {
    return $extra
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set added [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$added > 0} {
      dict set extra [$layer getName] $added
    }
  }
  return $extra
}

# Add a box to special wiring, grown on each side by the layer's entry in grow (dbu)
proc add_special_box {swire layer x0 y0 x1 y1 grow} {
  set margin [expr {[dict exists $grow [$layer getName]] ? [dict get $grow [$layer getName]] : 0}]
  odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}] NONE
}

# Return a wire's shapes in order: its vias as via, tech via and origin, its segments and the router's patches
# as box, layer and box
# The path iterator gives the segments and vias, and the decoder the patches, which the iterator leaves out
# (a patch's offsets count from the point before it).
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes [list via [$shape getTechVia] [$point getX] [$point getY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle has no Tcl binding, so its four offsets are read from the wire's data
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
      lappend shapes [list box $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

# Return the metal boxes of a via placed at x y, each as layer and box
proc via_metal_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
      [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Copy a net's wire shapes into special wiring of the same net, each metal box grown by its layer's entry in grow
proc wire_to_special {net {grow {}}} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
      if {[dict size $grow] == 0} continue
      foreach box [via_metal_boxes $via $x $y] {
        add_special_box $swire {*}$box $grow
      }
    } else {
      add_special_box $swire {*}[lrange $shape 1 end] $grow
    }
  }
  return $swire
}

# Hold nets as fixed obstacles: keep a detached copy of each wire, put its shapes into special wiring, and set
# the net's guides aside. Returns what release_nets needs to undo it.
# The detailed router routes no special net and leaves special wiring in place, while it checks every new
# route against that wiring. It deletes a special net's ordinary wire when it writes back, hence the copy.
# Special wiring carries no non-default rule, so the held shapes of a net with one are grown by the spacing
# the rule adds. Held at their own size, the root nets let the repair leave 8 markers against the tree's
# doubled spacing, and the last route rerouted both root nets to clear them.
# A net named in grown has its boxes grown further by that entry's dict of dbu by layer.
proc hold_nets {block nets {grown {}}} {
  set stash {}
  foreach net $nets {
    set holder [odb::dbNet_create $block "[$net getName]__held"]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    set grow [rule_extra_spacing $net]
    if {[dict size $grow] > 0} {
      puts "hold: [$net getName] grown by [[$net getNonDefaultRule] getName]'s extra spacing, [dict values $grow] dbu on [dict keys $grow]"
    }
    if {[dict exists $grown [$net getName]]} {
      dict for {layer extra} [dict get $grown [$net getName]] {
        dict set grow $layer [expr {([dict exists $grow $layer] ? [dict get $grow $layer] : 0) + $extra}]
      }
      puts "hold: [$net getName] grown by [dict values $grow] dbu on [dict keys $grow]"
    }
    wire_to_special $net $grow
    odb::dbWire_destroy [$net getWire]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    $net setSpecial
    lappend stash [list $net $copy $guides]
  }
  return $stash
}

# Give held nets back their own wires and guides, and make them ordinary again
proc release_nets {stash} {
  foreach held $stash {
    lassign $held net copy guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearSpecial
    $copy attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $via_layer $rect $congested
    }
  }
}

# Return the boxes around every cell on the trunk nets, grown by margin (dbu), within the die
# Where two cells' boxes overlap or touch, both are cut back along the wider gap between the cells, leaving a
# strip (dbu) between them. Open windows that merged let the router run a low segment from one cell to the
# next that lies within 0.5 um of neither (23 segments in run s7-trunk). A cut stops at the cell's own edge.
# With a pin clearance (dbu) given, two cells closer than the strip are cut apart by a whole strip that may
# reach into both cells, as long as it stays that clearance from every pin of the nets routed: an ICG and the
# buffer abutting it on one net were joined by a 1.57 um M2 wire across the touching windows, which lies
# within 0.5 um of neither cell.
proc trunk_pin_windows {block nets margin strip {pin_clearance -1}} {
  set die [$block getDieArea]
  set cells {}
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      dict set cells [[$iterm getInst] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set pin [$iterm getBBox]
      dict lappend pins [[$iterm getInst] getName] [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
  set boxes [dict values $cells]
  set cell_pins [lmap name [dict keys $cells] {dict get $pins $name}]
  set windows [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
      [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]
  }]

  # Cut the windows of neighbouring cells apart
  set count [llength $boxes]
  set cuts 0
  set into_cells 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x > 2 * $margin || $gap_y > 2 * $margin} continue
      incr cuts
      if {$gap_y >= $gap_x} {
        set axis 1
        if {$ay0 < $by0} {
          lassign [list $i $j $ay1 $by0] low high low_edge high_edge
        } else {
          lassign [list $j $i $by1 $ay0] low high low_edge high_edge
        }
      } else {
        set axis 0
        if {$ax0 < $bx0} {
          lassign [list $i $j $ax1 $bx0] low high low_edge high_edge
        } else {
          lassign [list $j $i $bx1 $ax0] low high low_edge high_edge
        }
      }
      set middle [expr {($low_edge + $high_edge) / 2}]
      set low_limit [expr {max($low_edge, $middle - $strip / 2)}]
      set high_limit [expr {min($high_edge, $middle + $strip / 2)}]

      # Cut into close cells, clear of the routed nets' pins
      if {$pin_clearance >= 0 && $high_limit - $low_limit < $strip} {
        set strip_low [expr {$middle - $strip / 2}]
        set strip_high [expr {$middle + $strip / 2}]
        set clear 1
        foreach pin [lindex $cell_pins $low] {
          if {[lindex $pin [expr {$axis + 2}]] > $strip_low - $pin_clearance} {
            set clear 0
          }
        }
        foreach pin [lindex $cell_pins $high] {
          if {[lindex $pin $axis] < $strip_high + $pin_clearance} {
            set clear 0
          }
        }
        if {$clear} {
          set low_limit $strip_low
          set high_limit $strip_high
          incr into_cells
        }
      }
      set low_window [lindex $windows $low]
      set high_window [lindex $windows $high]
      lset windows $low [expr {$axis + 2}] [expr {min([lindex $low_window [expr {$axis + 2}]], $low_limit)}]
      lset windows $high $axis [expr {max([lindex $high_window $axis], $high_limit)}]
    }
  }
  puts "trunk: [llength $boxes] trunk cells, $cuts pairs of windows cut apart[expr {$pin_clearance >= 0 ? ", $into_cells of them into the cells" : ""}]"
  return $windows
}

# Return the rectangles of the die that no window covers, as vertical slabs between the windows' edges
proc window_complement {block windows} {
  set die [$block getDieArea]
  set edges [list [$die xMin] [$die xMax]]
  foreach window $windows {
    lappend edges [lindex $window 0] [lindex $window 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set x0 [lindex $edges [expr {$i - 1}]]
    set x1 [lindex $edges $i]
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wx0 <= $x0 && $wx1 >= $x1} {
        lappend spans [list $wy0 $wy1]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend rects [list $x0 $y $x1 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
      lappend rects [list $x0 $y $x1 [$die yMax]]
    }
  }
  return $rects
}

# Block the layers below the trunk everywhere but in the windows, returning the obstructions
proc block_below_trunk {block layers rects} {
  set tech [ord::get_db_tech]
  set obstructions {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  return $obstructions
}

# Wipe the stored pin access, so that the detailed router computes it again for every cell
# With every cell of some held nets on special nets, the router left old and new access points mixed and
# crashed while writing them back (in dbITerm::setAccessPoint).
proc clear_pin_access {block} {
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
  }
}

# Return the number of markers in a detailed router's report, which the router leaves empty when it found none
proc trunk_marker_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Route trunk nets again on their own layers, with every other routed net held as it is
# Layers below the trunk are blocked outside windows of margin (dbu) around the cells of the nets routed,
# kept a strip (dbu) apart. Returns the router's marker count; its last markers are against held nets, which
# cannot move in this session.
proc route_trunk_alone {block trunk_nets lower_layers margin strip report iterations {pin_clearance -1} {held_grown {}}} {
  set other_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {$net ni $trunk_nets} {
      lappend other_nets $net
    }
  }
  puts "trunk: [llength $trunk_nets] trunk nets to route, [llength $other_nets] other routed nets held"
  set stash [hold_nets $block $other_nets $held_grown]

  # Take the trunk's wires and guides off
  foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }

  # Block the lower layers outside the windows
  set windows [trunk_pin_windows $block $trunk_nets $margin $strip $pin_clearance]
  set obstructions [block_below_trunk $block $lower_layers [window_complement $block $windows]]
  puts "trunk: [llength $windows] pin windows, [llength $obstructions] obstructions on $lower_layers"

  # Route globally and then in detail
  # The held wiring and the obstructions take up capacity, so a little overflow at the pins is expected and
  # is left to the detailed router.
  global_route -allow_congestion -verbose
  clear_pin_access $block
  file delete -force $report
  detailed_route -save_guide_updates -output_drc $report -droute_end_iter $iterations -verbose 1

  # Give the held nets their wires back and take the obstructions off
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  release_nets $stash
  set markers [trunk_marker_count $report]
  puts "trunk: $markers router markers with the other nets held"
  return $markers
}

# Return the trunk nets with a wire below the lowest trunk layer that lies farther than margin (dbu) from
# every cell of its own net, which is the rule report's test of a segment
proc stray_trunk_nets {block lowest_layer margin} {
  set lowest_level [[[ord::get_db_tech] findLayer $lowest_layer] getRoutingLevel]
  set strays {}
  foreach net [lindex [split_trunk_nets $block] 0] {
    if {[$net getWire] eq "NULL"} continue
    set boxes [lmap iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set stray 0
    $paths begin [$net getWire]
    while {!$stray && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $lowest_level} continue
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set stray 1
          break
        }
      }
    }
    if {$stray} {
      lappend strays $net
    }
  }
  return $strays
}

# Repair the markers that the trunk route left, with the trunk held and every other net free to move
# Every other net keeps its wires and guides, so the router starts from the finished route and reroutes
# the nets around each marker, but it cannot take the trunk down again. Routing only the nets that the
# markers named, with the rest held, left 16 markers in the crowded area of run s7. The detailed router
# reads the design once a session, so this needs a session of its own. Returns the router's marker count.
proc repair_around_trunk {block report {grown {}}} {
  lassign [split_trunk_nets $block] trunk_nets other_nets
  puts "trunk repair: [llength $trunk_nets] trunk nets held, [llength $other_nets] other nets free"
  set stash [hold_nets $block $trunk_nets $grown]
  clear_pin_access $block
  file delete -force $report
  detailed_route -save_guide_updates -output_drc $report -verbose 1
  release_nets $stash
  return [trunk_marker_count $report]
}

# Return each trunk net's wire shapes as a sorted list of layer and box, vias included
proc trunk_wire_shapes {block} {
  set shapes {}
  foreach net [lindex [split_trunk_nets $block] 0] {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}

# Print the trunk nets whose wires changed between two sets of shapes, with the new shapes on lower layers
proc report_trunk_changes {before after lower_layers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set changed 0
  dict for {name shapes} $after {
    set old [dict get $before $name]
    if {$shapes eq $old} continue
    incr changed
    set added {}
    set low {}
    foreach shape $shapes {
      if {$shape in $old} continue
      lappend added $shape
      if {[lindex $shape 0] in $lower_layers} {
        lappend low $shape
      }
    }
    puts [format "trunk change: %s, %d shapes before, %d after, %d new, %d new below the trunk" $name \
      [llength $old] [llength $shapes] [llength $added] [llength $low]]
    foreach shape $low {
      lassign $shape layer x0 y0 x1 y1
      puts [format "  %s (%.3f %.3f) (%.3f %.3f)" $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
  puts "trunk change: $changed trunk nets rerouted"
  return $changed
}

# Split stray trunk nets into groups that can be routed in one session each
# A net's routing area is the box around its cells and ports grown by reach (dbu), and its windows are its
# cells grown by margin. Two nets conflict when either one's area meets a window of the other, since a net
# routed with a neighbour's window open can jog down inside it. Nets are placed greedily, the most
# conflicted first, into the first group with none of their conflicts.
proc stray_groups {block nets margin reach} {
  set areas {}
  set windows {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    dict set areas $net [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    dict set windows $net [lmap iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
        [expr {[$box yMax] + $margin}]
    }]
  }

  # Find the conflicting pairs
  set conflicts [dict create]
  foreach net $nets {
    dict set conflicts $net {}
  }
  foreach net $nets {
    lassign [dict get $areas $net] ax0 ay0 ax1 ay1
    foreach other $nets {
      if {$other eq $net} continue
      foreach window [dict get $windows $other] {
        lassign $window wx0 wy0 wx1 wy1
        if {$wx0 < $ax1 && $wx1 > $ax0 && $wy0 < $ay1 && $wy1 > $ay0} {
          dict lappend conflicts $net $other
          dict lappend conflicts $other $net
          break
        }
      }
    }
  }

  # Place each net in the first group without a conflict
  set order [lsort -integer -decreasing -index 1 [lmap net $nets {
    list $net [llength [lsort -unique [dict get $conflicts $net]]]
  }]]
  set groups {}
  foreach entry $order {
    set net [lindex $entry 0]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set free 1
      foreach other [dict get $conflicts $net] {
        if {$other in $group} {
          set free 0
          break
        }
      }
      if {$free} {
        lset groups $index [linsert $group end $net]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $net]
    }
  }
  return $groups
}

# Return every metal box of a wire as layer name and box, with its vias' metal and the router's patches
proc wire_metal_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      foreach box [via_metal_boxes {*}[lrange $shape 1 end]] {
        lappend boxes [lreplace $box 0 0 [[lindex $box 0] getName]]
      }
    } else {
      lappend boxes [lreplace [lrange $shape 1 end] 0 0 [[lindex $shape 1] getName]]
    }
  }
  return $boxes
}

# Return the markers of a detailed router's report, each as type, sources, layer and box (dbu)
proc read_router_markers {report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $report]
  set markers {}
  set type ""
  set sources ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 x0 y0 x1 y1 layer]} {
      lappend markers [list $type [regexp -all -inline {\S+} $sources] $layer \
        [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    }
  }
  close $stream
  return $markers
}

# Return a master's box placed in the design by the cell's bounding box and orientation, or "" for an orientation
# other than R0, MX, MY and R180
proc place_master_box {inst box} {
  set cell [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default {return ""}
  }
  return [list [expr {[$cell xMin] + $x0}] [expr {[$cell yMin] + $y0}] [expr {[$cell xMin] + $x1}] [expr {[$cell yMin] + $y1}]]
}

# Return a description of the first shape near a box on a layer that is not the named net's own wiring, or ""
# when there is none. Wires, special wiring, ports and the session's leftover obstructions are searched shape by
# shape, and so are the pins and obstructions of the cells there.
proc foreign_shape_near {block layer_name box net_name reach} {
  lassign $box bx0 by0 bx1 by1
  set x0 [expr {$bx0 - $reach}]
  set y0 [expr {$by0 - $reach}]
  set x1 [expr {$bx1 + $reach}]
  set y1 [expr {$by1 + $reach}]
  set meets {{sx0 sy0 sx1 sy1} {upvar x0 x0 y0 y0 x1 x1 y1 y1; expr {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0}}}

  # Wires and special wiring of other nets
  foreach net [$block getNets] {
    if {[$net getName] eq $net_name} continue
    if {[$net getWire] ne "NULL"} {
      foreach shape [wire_metal_boxes [$net getWire]] {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {$layer eq $layer_name && [apply $meets $sx0 $sy0 $sx1 $sy1]} {
          return "net [$net getName] wire ($sx0 $sy0) ($sx1 $sy1)"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            if {[apply $meets [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] \
                   [expr {$vy + [$box yMax]}]]} {
              return "net [$net getName] special via at ($vx $vy)"
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer_name
                  && [apply $meets [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          return "net [$net getName] special wire ([$sbox xMin] [$sbox yMin]) ([$sbox xMax] [$sbox yMax])"
        }
      }
    }
  }

  # Ports and obstructions
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer_name && [apply $meets [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          return "port [$bterm getName]"
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name
        && [apply $meets [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      return "obstruction ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax])"
    }
  }

  # Pins and obstructions of cells, placed by the cell's orientation
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![apply $meets [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    set master [$inst getMaster]
    set shapes [lmap obstruction [$master getObstructions] {list obstruction $obstruction}]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend shapes [list "pin [$mterm getName]" $geometry]
        }
      }
    }
    foreach shape $shapes {
      lassign $shape kind geometry
      if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $layer_name} continue
      set placed [place_master_box $inst $geometry]
      if {$placed eq "" || [apply $meets {*}$placed]} {
        return "cell [$inst getName] $kind"
      }
    }
  }
  return ""
}

# Return the number of a router report's markers that can be a wiring fault
# Call it once the session's obstructions are gone. A marker between the session's own obstructions and one net
# (an M2 via pad cut 13 nm from a window's edge in run t9-trunk) is left out only when no other shape stands
# within the layer's spacing of it.
proc counted_markers {block report} {
  set tech [ord::get_db_tech]
  set counted 0
  foreach marker [read_router_markers $report] {
    lassign $marker type sources layer box
    set nets [lsearch -all -inline -glob $sources net:*]
    set others [lsearch -all -inline -not -regexp $sources {^(net|obstruction):}]
    if {[llength $nets] != 1 || [llength $others] > 0 || [llength $nets] == [llength $sources]} {
      incr counted
      continue
    }
    set net_name [string range [lindex $nets 0] 4 end]
    set layer_object [$tech findLayer $layer]
    set reach [expr {$layer_object eq "NULL" ? 0 : [$layer_object getSpacing]}]
    set found [foreign_shape_near $block $layer $box $net_name $reach]
    if {$found eq ""} {
      puts "trunk marker not counted: $type on $layer at ($box) between the session's obstructions and $net_name, no other shape within $reach"
    } else {
      puts "trunk marker counted: $type on $layer at ($box), $found"
      incr counted
    }
  }
  return $counted
}
