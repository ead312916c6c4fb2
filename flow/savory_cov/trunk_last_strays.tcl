# savory_cov stray trunk nets after the last route

source flow/savory_cov/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage trunk_last
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source rules/clock_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route again, alone, the trunk nets that the last route took below the trunk
set strays [stray_trunk_nets $block M6 [expr {int(0.5 * $dbu)}]]
puts "trunk strays after the last route: [llength $strays] nets, [join [lmap net $strays {$net getName}]]"
set markers 0
if {[llength $strays] > 0} {
  set before [trunk_wire_shapes $block]
  set markers [route_trunk_alone $block $strays {M2 M3 M4 M5} [expr {int(0.45 * $dbu)}] [expr {int(0.1 * $dbu)}] \
    $build/reports/trunk_last_strays_drc.rpt 6]
  report_trunk_changes $before [trunk_wire_shapes $block] {M1 M2 M3 M4 M5}
  puts "trunk strays after their own route: [llength [stray_trunk_nets $block M6 [expr {int(0.5 * $dbu)}]]] nets"
}

# Keep a database with router markers apart, and fail the stage
puts "router markers: $markers"
if {$markers > 0} {
  save_stage trunk_markers
  exit 1
}
save_stage trunk
