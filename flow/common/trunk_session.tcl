# Clock trunk sessions of either level, the session named by TRUNK_SESSION
#
# The trunk stage takes the detailed route and gives each clock trunk net wiring on the level's trunk
# layers only (CLOCK_TRUNK_LAYERS, M5-M6 in the slice, M6-M7 at the top), in five sessions, each a
# database of its own:
#   first        route -> trunk_first        the trunk alone, every other net held
#   strays       trunk_first -> trunk_strays the nets that strayed below it, alone, only their own windows open
#   repair       trunk_strays -> trunk_repaired  the router's markers, repaired around the held trunk
#   last_route   trunk_repaired -> trunk_last    every net ordinary, so that corner spacing is judged
#   last_strays  trunk_last -> trunk          the nets that the last route took below the trunk, alone
#   eco_strays   eco -> eco                   the same after the slice's ECO, whose route can move a trunk net
# A session that ends with router markers saves trunk_markers.odb and fails.
# The level is the slice when SLICE_BUILD is set and the top when TOP_BUILD is set.
#
# With TRUNK_STRAY_GROUPS set (the top), the strays and last strays sessions run in rounds numbered by
# TRUNK_ROUND, each round routing one group of strays and reading the previous round's database, and the last
# strays rounds write trunk_last_strays, which a sixth session reads:
#   corner       trunk_last_strays -> trunk   the other nets repaired around the trunk, grown at its new wires

if {[info exists ::env(TOP_BUILD)]} {
  source flow/savory_cov/stage.tcl
  set level savory_cov
} else {
  source flow/common/stage.tcl
  set level cov_slice
}
source flow/common/trunk_route.tcl
set ::clock_tree_built 1

# Layers from the trunk layer rule: the signal layers reach the upper trunk layer, and the layers from
# M2 to the one below the lower trunk layer are where a trunk net must not run outside its cells' windows
regexp {^M(\d+)-M(\d+)$} $::env(CLOCK_TRUNK_LAYERS) -> trunk_low trunk_high
set trunk_lowest M$trunk_low
set lower_layers {}
for {set level_index 2} {$level_index < $trunk_low} {incr level_index} {
  lappend lower_layers M$level_index
}
set changed_layers [linsert $lower_layers 0 M1]

set session $::env(TRUNK_SESSION)
set sources {first route strays trunk_first repair trunk_strays last_route trunk_repaired last_strays trunk_last
  eco_strays eco}
set grouped [expr {[info exists ::env(TRUNK_STRAY_GROUPS)] && $::env(TRUNK_STRAY_GROUPS)}]
set round [expr {[info exists ::env(TRUNK_ROUND)] ? $::env(TRUNK_ROUND) : 1}]
if {$grouped} {
  dict set sources corner trunk_last_strays
  if {$round > 1} {
    dict set sources strays trunk_strays
    dict set sources last_strays trunk_last_strays
  }
}
if {![dict exists $sources $session]} {
  error "unknown trunk session '$session'"
}
open_stage [dict get $sources $session]
if {$level eq "savory_cov"} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal M2-M$trunk_high
source rules/clock_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Lower metal within 0.5 um of a trunk net's own cell is pin access to the rule report; the windows that the
# router may use are 0.45 um wide, and neighbouring windows are cut 0.1 um apart.
set window [expr {int(0.45 * $dbu)}]
set window_gap [expr {int(0.1 * $dbu)}]
set stray_margin [expr {int(0.5 * $dbu)}]

# The LEF's convex corner spacing less the layer's spacing, by which held wiring is grown where the router must
# also keep corner spacing from it
set corner_grow [dict filter [dict create M2 [expr {int(0.002 * $dbu)}] M3 [expr {int(0.002 * $dbu)}] \
  M4 [expr {int(0.016 * $dbu)}] M5 [expr {int(0.016 * $dbu)}]] key {*}$lower_layers]

# Route the stray trunk nets alone, with only their own windows open, and return the router's markers
# Grouped, only the first group is routed, the strays left are written for make's loop, and the names of the
# rerouted nets are added to a list for the corner session.
proc route_strays {report} {
  global block lower_layers window window_gap trunk_lowest stray_margin changed_layers grouped round session build dbu \
    corner_grow
  set strays [stray_trunk_nets $block $trunk_lowest $stray_margin]
  puts "trunk strays: [llength $strays] nets, [join [lmap net $strays {$net getName}]]"
  set routed $strays
  if {$grouped} {
    # A net's area is its cells' and ports' box grown by 0.5 um; with reach 1 um the groups of run t9-trunk's
    # 58 strays were 16, not 14
    set groups [stray_groups $block $strays $window [expr {int(0.5 * $dbu)}]]
    puts "trunk strays round $round: [llength $groups] groups, sizes [lmap group $groups {llength $group}]"
    set routed [lindex $groups 0]
    puts "trunk strays round $round: routing [join [lmap net $routed {$net getName}]]"
    set names_file $build/reports/trunk_${session}_nets.txt
    if {$round == 1} {
      close [open $names_file w]
    }
  }
  set markers 0
  if {[llength $routed] > 0} {
    set before [trunk_wire_shapes $block]
    set pin_clearance [expr {$grouped ? int(0.1 * $dbu) : -1}]
    # In the last strays rounds the rest of the trunk stays held through the corner session, so it is held
    # grown here, or a new wire can end closer to its corner than the rule allows (one M3 fault in run t11)
    set held_grown {}
    if {$grouped && $session eq "last_strays"} {
      foreach net [lindex [split_trunk_nets $block] 0] {
        if {$net ni $routed} {
          dict set held_grown [$net getName] $corner_grow
        }
      }
    }
    set markers [route_trunk_alone $block $routed $lower_layers $window $window_gap $report 6 $pin_clearance \
      $held_grown]
    set after [trunk_wire_shapes $block]
    report_trunk_changes $before $after $changed_layers
    if {$markers > 0} {
      set markers [counted_markers $block $report]
    }
    if {$grouped} {
      set stream [open $names_file a]
      dict for {name shapes} $after {
        if {$shapes ne [dict get $before $name]} {
          puts $stream $name
        }
      }
      close $stream
    }
  }
  set left [stray_trunk_nets $block $trunk_lowest $stray_margin]
  puts "trunk strays after their own route: [llength $left] nets"
  if {$grouped} {
    set stream [open $build/reports/trunk_${session}_left.txt w]
    puts $stream [llength $left]
    close $stream
  }
  return $markers
}

# Keep a database with router markers apart, and fail the session
proc fail_on_markers {markers} {
  puts "router markers: $markers"
  if {$markers > 0} {
    save_stage trunk_markers
    exit 1
  }
}

switch $session {
  first {
    # The detailed router keeps no layer range of its own: wherever it repaired a marker near a trunk net,
    # it rerouted that net below the trunk (94 segments in run s7, 644 at the top in run t7, beside the
    # rails' via stacks too). Here the trunk is routed again with every other net held as the route left it.
    route_trunk_alone $block [lindex [split_trunk_nets $block] 0] $lower_layers $window $window_gap \
      $build/reports/trunk_drc.rpt 6
    save_stage trunk_first
  }
  strays {
    # The first route opens every trunk cell's window to every trunk net, so a net passing over another
    # net's clock gate can jog down inside that window (6 segments on 5 nets on run s9b). Here only the
    # stray nets' own windows are open, and every other net, the rest of the trunk included, is held.
    route_strays $build/reports/trunk_strays_drc.rpt
    save_stage trunk_strays
  }
  repair {
    set markers [repair_around_trunk $block $build/reports/trunk_repair_drc.rpt]
    puts "router markers around the held trunk: $markers"
    save_stage trunk_repaired
  }
  last_route {
    # While the trunk was held as special wiring, the router judged no corner spacing against it (14 M3
    # faults that signoff found in run s7-trunk). Every net is ordinary here, so the router sees those
    # faults and may move a trunk net to repair one; the comparison lists each trunk net that it moved.
    set before [trunk_wire_shapes $block]
    clear_pin_access $block
    file delete -force $build/reports/trunk_last_drc.rpt
    detailed_route -save_guide_updates -output_drc $build/reports/trunk_last_drc.rpt -verbose 1
    report_trunk_changes $before [trunk_wire_shapes $block] $changed_layers
    check_antennas -report_file $build/reports/trunk_antennas.txt
    fail_on_markers [trunk_marker_count $build/reports/trunk_last_drc.rpt]
    save_stage trunk_last
  }
  last_strays {
    # The last route reroutes the root nets wherever a marker touches them, and clk's shift from the port's
    # track to the root buffer's input then lands below the trunk (run s9b-trunk).
    fail_on_markers [route_strays $build/reports/trunk_last_strays_drc.rpt]
    save_stage [expr {$grouped ? "trunk_last_strays" : "trunk"}]
  }
  corner {
    # The router judges no corner spacing against special wiring, so the last strays rounds can leave a new
    # trunk wire too close to the corner of a held net (3 faults in signoff's routing in run t9-trunk). Here
    # the trunk is held and every other net is free. The nets that those rounds rerouted are grown below the
    # trunk by the LEF's convex corner spacing less the layer's spacing, so that a free wire kept at the
    # spacing from a grown box also clears the corner rule. M6 and M7 are not grown, since that would close
    # the tracks beside every trunk wire.
    set stream [open $build/reports/trunk_last_strays_nets.txt]
    set rerouted [lsort -unique [split [string trim [read $stream]]]]
    close $stream
    set grown {}
    foreach name $rerouted {
      dict set grown $name $corner_grow
    }
    puts "trunk corner: [llength $rerouted] nets rerouted by the last strays rounds, grown on $lower_layers"
    set markers [repair_around_trunk $block $build/reports/trunk_corner_drc.rpt $grown]
    puts "router markers around the held trunk: $markers"
    fail_on_markers $markers
    puts "trunk strays at the end: [llength [stray_trunk_nets $block $trunk_lowest $stray_margin]] nets"
    save_stage trunk
  }
  eco_strays {
    # The ECO's route repairs its markers around new and resized cells and rerouted clk near the root
    # buffer, below M5 (run s11).
    fail_on_markers [route_strays $build/reports/eco_strays_drc.rpt]
    save_stage eco
  }
}
