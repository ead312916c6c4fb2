# savory_cov last route over the rerouted trunk

source flow/savory_cov/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage trunk_repaired
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source rules/clock_layers.tcl
set block [ord::get_db_block]

# Route the whole database once more with no net held
# Held wiring hides corner spacing from the router, so every net is ordinary here, and the comparison below
# lists each trunk net that the router moved to repair a marker.
set before [trunk_wire_shapes $block]
clear_pin_access $block
file delete -force $build/reports/trunk_last_drc.rpt
detailed_route -save_guide_updates -output_drc $build/reports/trunk_last_drc.rpt -verbose 1
report_trunk_changes $before [trunk_wire_shapes $block] {M1 M2 M3 M4 M5}
check_antennas -report_file $build/reports/trunk_antennas.txt

# Keep a database with router markers apart, and fail the stage
set markers [trunk_marker_count $build/reports/trunk_last_drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  save_stage trunk_markers
  exit 1
}
save_stage trunk_last
