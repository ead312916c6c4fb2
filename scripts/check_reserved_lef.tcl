# Reserved M7 track check of the top's abstract

source [file join [file dirname [info script]] check_report.tcl]

set database [setting RESERVED_DB "build/savory_cov/final.odb"]
set lef_file [setting RESERVED_LEF "build/handoff/savory_cov/savory_cov.lef"]
set reserved_every 4

puts "reserved M7 tracks of $lef_file against $database"

# Check the inputs
set missing {}
foreach file [list $database $lef_file] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
result [expr {[llength $missing] == 0}] inputs [expr {[llength $missing] ? "missing [join $missing {, }]" : "database and LEF found"}]
if {[llength $missing]} {
  finish
}

# Read the M7 shapes of the abstract, pins and obstructions alike, in the database's coordinates
read_db $database
source [file join [file dirname [info script]] .. rules reserved_gaps.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set handle [open $lef_file]
set layer ""
set size ""
set m7_rects {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$layer eq "M7" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    lappend m7_rects [lmap value [list $x0 $y0 $x1 $y1] offset [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
      expr {round($value * $dbu) + $offset}
    }]
  } elseif {[regexp {^\s*(END|PIN|OBS)\b} $line]} {
    set layer ""
  }
}
close $handle
result [expr {$size eq [list [$die dx] [$die dy]]}] outline "LEF size [lmap value $size {expr {$value / double($dbu)}}] um, die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Find the reserved tracks as the kit's M7 positions that the top's track grid leaves out
set m7 [$tech findLayer M7]
set pitch [$m7 getPitchX]
set tracks [lsort -integer -unique [[$block findTrackGrid $m7] getGridX]]
set reserved [reserved_m7_gaps]
set kept [llength $tracks]
set total [expr {$kept + [llength $reserved]}]
set steps [lsort -unique [lmap a [lrange $reserved 0 end-1] b [lrange $reserved 1 end] {expr {$b - $a}}]]
result [expr {[llength $reserved] > 0 && $steps eq [expr {$reserved_every * $pitch}] \
                && abs($total - $reserved_every * [llength $reserved]) < $reserved_every}] "reserved-track rule" \
  "[llength $reserved] of $total M7 tracks reserved, [lmap step $steps {expr {$step / double($dbu)}}] um apart"

# Every reserved track must be open in the abstract from the south edge to the north edge, wide enough for a
# minimum M7 wire with its spacing on both sides
set lane [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set blocked {}
foreach x $reserved {
  foreach rect $m7_rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 < $x + $lane && $x1 > $x - $lane && $y0 < [$die yMax] && $y1 > [$die yMin]} {
      lappend blocked [format "%.3f um" [expr {($x - [$die xMin]) / double($dbu)}]]
      break
    }
  }
}
result [expr {[llength $m7_rects] > 0 && ![llength $blocked]}] "reserved tracks open" \
  [expr {[llength $blocked] ? "[llength $blocked] covered, at [join [lrange $blocked 0 9] {, }]" : \
           "[llength $reserved] lanes of [expr {2 * $lane / double($dbu)}] um open between [llength $m7_rects] M7 shapes"}]

# The abstract must cover the top's own M7 straps
set uncovered 0
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      incr straps
      set covered 0
      foreach rect $m7_rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= [$box xMin] && $x1 >= [$box xMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr uncovered
      }
    }
  }
}
result [expr {$uncovered == 0}] "M7 straps covered" "$uncovered of $straps M7 supply straps outside the abstract's M7 shapes"
finish
