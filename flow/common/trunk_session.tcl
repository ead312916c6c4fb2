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

# Route the stray trunk nets alone, with only their own windows open, and return the router's markers
proc route_strays {report} {
  global block lower_layers window window_gap trunk_lowest stray_margin changed_layers
  set strays [stray_trunk_nets $block $trunk_lowest $stray_margin]
  puts "trunk strays: [llength $strays] nets, [join [lmap net $strays {$net getName}]]"
  if {[llength $strays] == 0} {
    return 0
  }
  set before [trunk_wire_shapes $block]
  set markers [route_trunk_alone $block $strays $lower_layers $window $window_gap $report 6]
  report_trunk_changes $before [trunk_wire_shapes $block] $changed_layers
  puts "trunk strays after their own route: [llength [stray_trunk_nets $block $trunk_lowest $stray_margin]] nets"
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
    save_stage trunk
  }
  eco_strays {
    # The ECO's route repairs its markers around new and resized cells and rerouted clk near the root
    # buffer, below M5 (run s11).
    fail_on_markers [route_strays $build/reports/eco_strays_drc.rpt]
    save_stage eco
  }
}
