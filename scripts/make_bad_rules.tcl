# Damaged copy of a routed level for the rule report's reserved-track rule

# Run with: openroad -no_init -exit scripts/make_bad_rules.tcl, with BAD_SOURCE naming the level's final database,
# BAD_DB the copy to write, and BAD_MODE tracks (the top, whose track grid leaves the reserved M7 tracks out) or
# layer (the slice, which may hold no M7 shape). The copy gets M7 shapes of each kind that the rule reads:
#   tracks: a signal wire the wrong way across a reserved track, a patch of a signal wire on the next track
#           but one that reaches within the keep-out, an M6-M7 via 40 nm beside a reserved track, a supply
#           strap on one, and a pin on one (5 shapes, each on or beside a reserved track)
#   layer:  one signal wire and one supply strap on M7 (2 shapes)
foreach name {BAD_SOURCE BAD_DB BAD_MODE} {
  if {![info exists ::env($name)]} {
    puts "make_bad_rules: $name is not set"
    exit 1
  }
}
read_db $::env(BAD_SOURCE)
source [file join [file dirname [info script]] .. rules reserved_gaps.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
set supply [$block findNet VDD]
if {$supply eq "NULL"} {
  puts "make_bad_rules: no VDD net"
  exit 1
}
set encoder [odb::dbWireEncoder]

# Return a new signal net with an empty wire, begun in the encoder
proc new_wire {name} {
  set net [odb::dbNet_create $::block $name]
  set wire [odb::dbWire_create $net]
  $::encoder begin $wire
  return $net
}

if {$::env(BAD_MODE) eq "tracks"} {
  set pitch [$m7 getPitchX]
  set reserved [reserved_m7_gaps]
  if {[llength $reserved] < 2} {
    puts "make_bad_rules: the M7 track grid of $::env(BAD_SOURCE) reserves no track"
    exit 1
  }
  set track [lindex $reserved [expr {[llength $reserved] / 2}]]

  # A wrong-way wire across the track
  new_wire rules_bad_wrong_way
  $encoder newPath $m7 ROUTED
  $encoder addPoint [expr {$track - 200}] $y
  $encoder addPoint [expr {$track + 200}] $y
  $encoder end

  # A wire two tracks off, clear of the keep-out, with a patch that reaches 28 nm from the track's centre
  new_wire rules_bad_patch
  $encoder newPath $m7 ROUTED
  $encoder addPoint [expr {$track - 2 * $pitch}] [expr {$y + 2000}]
  $encoder addPoint [expr {$track - 2 * $pitch}] [expr {$y + 3000}]
  $encoder newPath $m7 ROUTED
  $encoder addPoint [expr {$track - 2 * $pitch}] [expr {$y + 2500}]
  $encoder addRect -16 -40 100 40
  $encoder end

  # An M6-M7 via 40 nm beside the track, whose M7 enclosure reaches within the keep-out
  new_wire rules_bad_via
  $encoder newPath $m6 ROUTED
  $encoder addPoint [expr {$track + 240}] [expr {$y + 5000}]
  $encoder addPoint [expr {$track + 40}] [expr {$y + 5000}]
  $encoder addTechVia [$tech findVia VIA67]
  $encoder end

  # A supply strap on the track
  set swire [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $swire $m7 [expr {$track - 16}] [expr {$y + 8000}] [expr {$track + 16}] [expr {$y + 12000}] STRIPE

  # A pin on the track
  set pin_net [odb::dbNet_create $block rules_bad_pin]
  set bterm [odb::dbBTerm_create $pin_net rules_bad_pin]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m7 [expr {$track - 16}] [expr {$y + 14000}] [expr {$track + 16}] [expr {$y + 14200}]
  $bpin setPlacementStatus PLACED
  puts "make_bad_rules: 5 M7 shapes on or beside the reserved track at x [expr {$track / double([$tech getDbUnitsPerMicron])}] um"
} elseif {$::env(BAD_MODE) eq "layer"} {
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  new_wire rules_bad_m7
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + 1000}]
  $encoder end
  set swire [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $swire $m7 [expr {$x + 1000}] $y [expr {$x + 1032}] [expr {$y + 4000}] STRIPE
  puts "make_bad_rules: 2 M7 shapes in a level that may hold none"
} else {
  puts "make_bad_rules: BAD_MODE is '$::env(BAD_MODE)', not tracks or layer"
  exit 1
}
write_db $::env(BAD_DB)
