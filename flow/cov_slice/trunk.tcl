# cov_slice clock trunk route

source flow/common/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage route
set_routing_layers -signal M2-M6
source rules/clock_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route the trunk again on M5 and M6, with every other net held as the route left it
# The detailed router keeps no layer range of its own: wherever it repaired a marker near a trunk net, it
# rerouted that net on M3 and M4 (94 segments in run s7). M2 to M4 stay open within 0.45 um of the
# trunk's cells, since the rule report takes lower metal within 0.5 um of a connected cell as pin access,
# and neighbouring windows are cut 0.1 um apart.
route_trunk_alone $block [lindex [split_trunk_nets $block] 0] {M2 M3 M4} [expr {int(0.45 * $dbu)}] [expr {int(0.1 * $dbu)}] $build/reports/trunk_drc.rpt 6

# Keep the database for the repair session
save_stage trunk_first
