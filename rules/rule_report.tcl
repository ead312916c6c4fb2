# Technology rule report

# Run with: openroad -no_init -exit rules/rule_report.tcl, with
#   RULE_DB             the database
#   CLOCK_TRUNK_LAYERS  the level's trunk layers (M5-M6 in the slice, M6-M7 at the top)
#   RULE_RESERVED       tracks: the reserved M7 tracks are the gaps that the rules stage left in the level's
#                       M7 track grid (the top); layer: the level routes below M7, so that the top's M7 runs
#                       over it, and it may hold no M7 shape at all (the slice)
#   RULE_KEY            the prefix of the rules' keys in signoff/pending (top-rule-report, slice-rules); a rule's
#                       key is the prefix, a hyphen and the rule's name (top-rule-report-clock_trunk), with no
#                       colon; a row whose key starts with the prefix but names no rule of this report fails
#   RULE_PENDING        the pending list, signoff/pending unless set
#   RULE_DETAILS        a file for every finding of every rule, where the report prints the first 20 (optional)
# Each rule prints one line with its key, PASS or FAIL and its figure; a failure also says whether the pending
# list holds a row for that key. A routed database also gets the two trunk rules. The report exits with 1 when
# any rule fails, listed or not, and when a pending row under RULE_KEY names a rule that passes or no rule.
foreach name {RULE_DB CLOCK_TRUNK_LAYERS RULE_RESERVED RULE_KEY} {
  if {![info exists ::env($name)]} {
    puts "rule_report: $name is not set"
    exit 1
  }
}
if {$::env(RULE_RESERVED) ni {tracks layer}} {
  puts "rule_report: RULE_RESERVED is '$::env(RULE_RESERVED)', not tracks or layer"
  exit 1
}
set pending_file signoff/pending
if {[info exists ::env(RULE_PENDING)]} {
  set pending_file $::env(RULE_PENDING)
}
if {![file isfile $pending_file]} {
  puts "rule_report: no pending list at $pending_file"
  exit 1
}
read_db $::env(RULE_DB)
source [file dirname [info script]]/cell_padding.tcl
source [file dirname [info script]]/reserved_gaps.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Rows of the pending list under this report's key, a row with an older or mistyped key among them
set pending {}
set channel [open $pending_file]
foreach line [split [read $channel] \n] {
  set key [lindex [split [string trim $line]] 0]
  if {$key eq "" || [string match "#*" $key]} continue
  if {[string match "$::env(RULE_KEY)*" $key]} {
    dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
  }
}
close $channel

set failures 0
set listed 0
set judged {}
set details_channel ""
if {[info exists ::env(RULE_DETAILS)]} {
  set details_channel [open $::env(RULE_DETAILS) w]
}

# Print one rule's result
proc rule {name ok figure {details {}}} {
  set key "$::env(RULE_KEY)-$name"
  lappend ::judged $key
  set note ""
  if {!$ok} {
    incr ::failures
    if {[dict exists $::pending $key]} {
      incr ::listed
      set note "  (listed in the pending list)"
    } else {
      set note "  (not in the pending list)"
    }
  }
  puts [format "%-36s %s  %s%s" $key [expr {$ok ? "PASS" : "FAIL"}] $figure $note]
  foreach detail [lrange $details 0 19] {
    puts "  $detail"
  }
  if {$::details_channel ne ""} {
    foreach detail $details {
      puts $::details_channel "$key $detail"
    }
  }
  if {$ok && [dict exists $::pending $key]} {
    puts "  a pending row names $key, which passes: remove the row"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Padding: cells placed closer than one site to a padded cell in the same row
# Filler and decap cells may stand in the padding, since they carry no signal.
set padded [padded_masters]
set site_width [[lindex [$block getRows] 0] getSpacing]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $padded}] [$inst getName]]
}
set violations {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_low left_high left_padded left_name
    lassign [lindex $cells $i] right_low right_high right_padded right_name
    if {($left_padded || $right_padded) && $right_low - $left_high < $site_width} {
      lappend violations "$left_name $right_name"
    }
  }
}
rule padding [expr {[llength $violations] == 0}] \
  "[llength $violations] cells of [llength $padded] padded masters too close" $violations

# Return 1 if a load pin clocks a register or a macro, so that its net is a leaf of the tree
proc clocks_register {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# Clock trunk: wires below the lowest trunk layer on clock nets that clock no register directly
# A trunk net reaches the input pins of buffers and clock gates through vias and short jogs inside the
# cell it enters, so lower metal within 0.5 um of a connected cell is pin access and not a segment.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set lowest [$tech findLayer [lindex [split $::env(CLOCK_TRUNK_LAYERS) -] 0]]
  set lowest_level [$lowest getRoutingLevel]
  set margin [expr {int(0.5 * $dbu)}]
  set trunk_nets 0
  set low_segments {}
  set low_length 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    set boxes {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [clocks_register $iterm]} {
        set leaf 1
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    if {$leaf} continue
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      continue
    }
    incr trunk_nets

    # Walk the net's wire shapes
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= $lowest_level} continue
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set length [expr {max([$shape getDX], [$shape getDY])}]
          incr low_length $length
          lappend low_segments [format "%s %s %.2f um at (%.2f %.2f)" [$net getName] [$layer getName] \
            [expr {$length / double($dbu)}] [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
        }
      }
    }
  }
  rule clock_trunk [expr {[llength $low_segments] == 0}] [format "%d segments, %.2f um below %s on %d trunk nets" \
    [llength $low_segments] [expr {$low_length / double($dbu)}] [$lowest getName] $trunk_nets] $low_segments

  # A trunk net without wires in a routed level is a failure, not a clean trunk
  rule clock_trunk_wired [expr {[llength $unrouted] == 0}] "[llength $unrouted] trunk nets without wires" $unrouted
}

# Reserved M7 tracks: every M7 shape of the level, wherever it comes from
# Each entry is a kind, an owner and the box {x0 y0 x1 y1} in the level's coordinates.
set m7 [$tech findLayer M7]
set m7_shapes {}

# Return the via of a wire's via shape or of a strap's via box, a technology via or else the block's own
proc placed_via {shape block_via} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return $via
}

# Return the M7 boxes of a via placed with its bounding box at {x0 y0}
proc via_m7_boxes {via x0 y0} {
  set via_box [$via getBBox]
  set dx [expr {$x0 - [$via_box xMin]}]
  set dy [expr {$y0 - [$via_box yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# Signal wires, vias and patches
# The path iterator gives each segment, via and patch (a wire's RECT) of a net's wire.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        foreach box [via_m7_boxes [placed_via $shape getVia] [$shape xMin] [$shape yMin]] {
          lappend m7_shapes [list "signal via" [$net getName] $box]
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        set kind "signal wire"
        if {[$shape getDX] > [$shape getDY]} {
          set kind "signal wrong-way wire"
        }
        lappend m7_shapes [list $kind [$net getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
}

# Patches: the path iterator skips a wire's RECT entries, so decode them
# Each RECT holds four offsets from the wire's last point, in its entry and the three operands after it.
proc wire_patches {wire} {
  set rect_entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend rect_entries $i
    }
  }
  if {![llength $rect_entries]} {
    return {}
  }
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set point {}
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set entry [lindex $rect_entries [llength $patches]]
      if {$entry eq "" || ![llength $point]} {
        puts "rule_report: a patch of [[$wire getNet] getName] has no point to stand on"
        exit 1
      }
      lassign $point x y
      lappend patches [list [$decoder getLayer] [expr {$x + [$wire getData $entry]}] \
        [expr {$y + [$wire getData [expr {$entry + 1}]]}] [expr {$x + [$wire getData [expr {$entry + 2}]]}] \
        [expr {$y + [$wire getData [expr {$entry + 3}]]}]]
    }
  }
  if {[llength $patches] != [llength $rect_entries]} {
    puts "rule_report: [[$wire getNet] getName] has [llength $rect_entries] patch entries, [llength $patches] decoded"
    exit 1
  }
  return $patches
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach patch [wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    if {$layer eq $m7} {
      lappend m7_shapes [list "signal patch" [$net getName] [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
    }
  }
}

# Supply straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [via_m7_boxes [placed_via $box getBlockVia] [$box xMin] [$box yMin]] {
          lappend m7_shapes [list "supply via" [$net getName] $via_box]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list "supply wire" [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

# Pins of the level
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list pin [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

# Metal fill
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m7} {
    set rect [$fill getRect]
    lappend m7_shapes [list fill "" [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
}

# M7 shapes of the cells and blocks placed in the level, pins and obstructions, by the instance's orientation
set m7_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $m7} {
        lappend boxes [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $m7} {
            lappend boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          }
        }
      }
    }
    if {[llength $boxes]} {
      dict set m7_masters [$master getName] $boxes
    }
  }
}
set unplaced_orients {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $m7_masters $name]} continue
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach box [dict get $m7_masters $name] {
    lassign $box x0 y0 x1 y1
    switch $orient {
      R0 {set placed [list $x0 $y0 $x1 $y1]}
      MX {set placed [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]}
      MY {set placed [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1]}
      R180 {set placed [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]]}
      default {
        lappend unplaced_orients "[$inst getName] $orient"
        continue
      }
    }
    lassign $placed x0 y0 x1 y1
    lappend m7_shapes [list cell [$inst getName] [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]]
  }
}
if {[llength $unplaced_orients]} {
  puts "rule_report: M7 shapes of instances in an orientation that the report does not place: [lindex $unplaced_orients 0]"
  exit 1
}

# Count the shapes by kind
proc kinds {shapes} {
  set counts {}
  foreach entry $shapes {
    dict incr counts [lindex $entry 0]
  }
  set parts {}
  dict for {kind count} $counts {
    lappend parts "$kind $count"
  }
  return [expr {[llength $parts] ? [join $parts {, }] : "none"}]
}

proc describe {entry} {
  lassign $entry kind owner box
  lassign $box x0 y0 x1 y1
  return "$kind $owner M7 x [um $x0] to [um $x1], y [um $y0] to [um $y1]"
}

if {$::env(RULE_RESERVED) eq "layer"} {
  # The top's M7, reserved tracks included, runs over the slice: the slice may hold no M7 shape
  rule reserved_tracks [expr {[llength $m7_shapes] == 0}] \
    "[llength $m7_shapes] M7 shapes in a level that the top's M7 runs over ([kinds $m7_shapes])" \
    [lmap entry $m7_shapes {describe $entry}]
} else {
  # The reserved tracks are the kit's M7 positions that the level's track grid leaves out, one in four
  set pitch [$m7 getPitchX]
  set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
  set reserved [reserved_m7_gaps]
  set steps [lsort -unique [lmap a [lrange $reserved 0 end-1] b [lrange $reserved 1 end] {expr {$b - $a}}]]
  set total [expr {[llength $tracks] + [llength $reserved]}]
  if {![llength $reserved] || $steps ne [expr {4 * $pitch}] || abs($total - 4 * [llength $reserved]) >= 4} {
    rule reserved_tracks 0 "the M7 track grid does not reserve one track in four:\
      [llength $reserved] of $total tracks left out, steps [lmap step $steps {um $step}] um"
  } else {
    # A shape must keep the layer's spacing from a minimum-width wire on a reserved track, so its keep-out
    # reaches half the width and the spacing to each side of the track's centre line.
    set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set first [lindex $reserved 0]
    set step [expr {4 * $pitch}]
    set count [llength $reserved]
    set hits {}
    foreach entry $m7_shapes {
      lassign [lindex $entry 2] x0 y0 x1 y1
      # The reserved tracks stand at first + k * step; find those whose keep-out (x - clearance, x + clearance)
      # meets (x0, x1)
      set low [expr {max(0, int(floor(($x0 - $clearance - $first) / double($step))))}]
      set high [expr {min($count - 1, int(ceil(($x1 + $clearance - $first) / double($step))))}]
      for {set k $low} {$k <= $high} {incr k} {
        set x [expr {$first + $k * $step}]
        if {$x - $clearance < $x1 && $x + $clearance > $x0} {
          lappend hits $entry
          break
        }
      }
    }
    rule reserved_tracks [expr {[llength $hits] == 0}] \
      "[llength $hits] of [llength $m7_shapes] M7 shapes on or within [um $clearance] um of $count reserved tracks\
       ([kinds $hits]; all M7 shapes: [kinds $m7_shapes])" [lmap entry $hits {describe $entry}]
  }
}

# Pending rows under this report's key must each name one rule that fails
dict for {key reason} $pending {
  if {$key ni $judged} {
    puts "  the pending row $key names no rule of this report"
    incr failures
  }
}

if {$details_channel ne ""} {
  close $details_channel
}
if {$failures} {
  puts "rule_report: $failures failures, $listed of them listed in the pending list"
  exit 1
}
puts "rule_report: [expr {$routed ? "placement and routing" : "placement"}] rules clean"
