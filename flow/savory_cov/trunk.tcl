# savory_cov clock trunk route

source flow/savory_cov/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source rules/clock_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route the trunk again on M6 and M7, with every other net held as the route left it
# The detailed router keeps no layer range of its own, and jogged the trunk down to M2 to M5 beside the
# rails' via stacks and wherever it repaired a marker (644 segments in run t7).
route_trunk_alone $block [lindex [split_trunk_nets $block] 0] {M2 M3 M4 M5} [expr {int(0.45 * $dbu)}] [expr {int(0.1 * $dbu)}] $build/reports/trunk_drc.rpt 6

# Keep the database for the strays session
save_stage trunk_first
