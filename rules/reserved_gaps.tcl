# Reserved M7 track positions

# Return the x positions (DBU) of the reserved M7 tracks of the open block: the kit's M7 positions that the
# block's M7 track grid leaves out. rules/reserved_tracks.tcl takes one track in four out at the top; a block
# whose grid is whole gives an empty list.
proc reserved_m7_gaps {} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set pitch [$m7 getPitchX]
  set tracks [lsort -integer -unique [[[ord::get_db_block] findTrackGrid $m7] getGridX]]
  set reserved {}
  for {set i 1} {$i < [llength $tracks]} {incr i} {
    for {set x [expr {[lindex $tracks [expr {$i - 1}]] + $pitch}]} {$x < [lindex $tracks $i]} {incr x $pitch} {
      lappend reserved $x
    }
  }
  return $reserved
}
