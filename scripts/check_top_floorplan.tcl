# savory_cov floorplan check

# Run with: openroad -no_init -exit scripts/check_top_floorplan.tcl
# TOP_CHECK_DB names the database, build/savory_cov/place.odb by default.
set db_file build/savory_cov/place.odb
if {[info exists ::env(TOP_CHECK_DB)]} {
  set db_file $::env(TOP_CHECK_DB)
}
if {![file exists $db_file]} {
  puts "FAIL: $db_file does not exist"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set passed 0
set failed 0

# Record one check's verdict
proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS  $name"
    incr ::passed
  } else {
    puts "FAIL  $name: [llength $problems] problems, first: [join [lrange $problems 0 2] {; }]"
    incr ::failed
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Return the x centre and the box of a port's first pin
proc port_pin {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
}

# Outline of about 8:1
puts "checking $db_file"
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {$aspect < 7.0 || $aspect > 9.0} {
  lappend problems "die [um [$die dx]] x [um [$die dy]] um is [format %.2f $aspect]:1"
}
verdict "outline about 8:1 ([format %.2f $aspect]:1)" $problems

# Slices in one row, all R0, with channels of at most 12 um
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cov_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set problems {}
if {[llength $slices] != 8} {
  lappend problems "[llength $slices] cov_slice instances"
}
set row_y ""
set previous ""
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is not fixed"
  }
  if {$row_y eq ""} {
    set row_y [$box yMin]
  } elseif {[$box yMin] != $row_y} {
    lappend problems "[$inst getName] stands at y [um [$box yMin]], not [um $row_y]"
  }
  if {$previous ne ""} {
    set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    if {$channel <= 0 || $channel > 12 * $dbu} {
      lappend problems "channel of [um $channel] um left of [$inst getName]"
    }
  }
  set previous $inst
}
verdict "slices in one row, R0, channels at most 12 um" $problems

# Return the slice pin that a top port reaches along a chain of buffers and hold delay cells
# Port buffers, hold cells and repair buffers may all stand between the pin and the slice, but the chain
# must not branch and must pass no logic.
proc slice_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set from ""
  for {set hop 0} {$hop < 16} {incr hop} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $from && [$iterm getSigType] eq "SIGNAL"} {
        lappend cells $iterm
      }
    }
    if {[llength $cells] != 1} {
      return ""
    }
    set iterm [lindex $cells 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "cov_slice"} {
      return $iterm
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return ""
    }
    set next ""
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        set next [$other getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set from $inst
    set net $next
  }
  return ""
}

# Probe pins on the north edge, each straight above the slice pin it feeds
set problems {}
set probe_count 0
foreach bterm [$block getBTerms] {
  if {![string match probe_* [$bterm getName]]} continue
  incr probe_count
  lassign [port_pin $bterm] x box
  if {[$box yMax] != [$die yMax]} {
    lappend problems "[$bterm getName] is not on the north edge"
    continue
  }
  set iterm [slice_pin $bterm]
  if {$iterm eq ""} {
    lappend problems "[$bterm getName] reaches no slice pin"
    continue
  }
  set pin_box [[$iterm getMTerm] getBBox]
  set slice_x [expr {[lindex [[$iterm getInst] getLocation] 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$slice_x != $x} {
    lappend problems "[$bterm getName] at x [um $x], its slice pin at [um $slice_x]"
  }
}
if {$probe_count != 4120} {
  lappend problems "$probe_count probe ports"
}
verdict "probe pins north, straight above their slice pins ($probe_count)" $problems

# Readout, run control, register, scan and clock pins on the south edge
set problems {}
foreach bterm [$block getBTerms] {
  if {[string match probe_* [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
  lassign [port_pin $bterm] x box
  if {[$box yMin] != [$die yMin]} {
    lappend problems "[$bterm getName] is not on the south edge"
  }
}
verdict "readout, run, register, scan and clock pins south" $problems

# Each slice's scan pins under that slice
set problems {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> way chain] || $chain >= 32} continue
  set box [[lindex $slices [expr {$chain / 4}]] getBBox]
  set x [lindex [port_pin $bterm] 0]
  if {$x < [$box xMin] || $x > [$box xMax]} {
    lappend problems "[$bterm getName] at x [um $x] is not under slice [expr {$chain / 4}]"
  }
}
verdict "scan pins under their slices" $problems

# clk pin at the centre of the south edge
set problems {}
set clk_x [lindex [port_pin [$block findBTerm clk]] 0]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($clk_x - $centre) > 2 * $dbu} {
  lappend problems "clk at x [um $clk_x], centre at [um $centre]"
}
verdict "clk at the centre of the south edge" $problems

# Return the wire shapes of a routed net
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}

# Signal pins and wires on M1 to M7, supplies free to use M8 and M9
set top_level [[$tech findLayer M7] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict "signal pins and wires on M1 to M7" $problems

# Find the reserved M7 tracks as the gaps in the M7 track grid, one in four
set m7 [$tech findLayer M7]
set pitch [$m7 getPitchX]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
source [file join [file dirname [info script]] .. rules reserved_gaps.tcl]
set reserved [reserved_m7_gaps]
set problems {}
set expected [expr {[llength $tracks] / 3}]
if {[llength $reserved] < $expected - 2 || [llength $reserved] > $expected + 2} {
  lappend problems "[llength $reserved] reserved tracks among [llength $tracks] free ones"
}
for {set i 1} {$i < [llength $reserved]} {incr i} {
  if {[lindex $reserved $i] - [lindex $reserved [expr {$i - 1}]] != 4 * $pitch} {
    lappend problems "reserved tracks at [um [lindex $reserved [expr {$i - 1}]]] and [um [lindex $reserved $i]] are not four apart"
    break
  }
}
verdict "one M7 track in four reserved ([llength $reserved])" $problems

# Return the index of the first reserved track whose keep-out [x - clearance, x + clearance] meets [low, high]
proc meets_reserved {low high clearance} {
  set count [llength $::reserved]
  set first 0
  set last [expr {$count - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $::reserved $middle] + $clearance <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  if {$count > 0 && [lindex $::reserved $first] - $clearance < $high && [lindex $::reserved $first] + $clearance > $low} {
    return $first
  }
  return -1
}

# Reserved tracks free of signal wires, pins and supply shapes on M7
# A shape must keep the layer's spacing from a minimum-width wire on the reserved track.
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set problems {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer ne $m7} continue
      if {[meets_reserved [$box xMin] [$box xMax] $clearance] >= 0} {
        lappend problems "supply [$net getName] M7 x [um [$box xMin]] to [um [$box xMax]]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {[$shape getTechLayer] ne $m7} continue
      if {[meets_reserved [$shape xMin] [$shape xMax] $clearance] >= 0} {
        lappend problems "signal [$net getName] M7 x [um [$shape xMin]] to [um [$shape xMax]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [meets_reserved [$box xMin] [$box xMax] $clearance] >= 0} {
        lappend problems "pin [$bterm getName] on a reserved M7 track"
      }
    }
  }
}
verdict "reserved M7 tracks free of wires, pins and straps" $problems

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
