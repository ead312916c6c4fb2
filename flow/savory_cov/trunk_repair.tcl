# savory_cov repair of the trunk route's markers

source flow/savory_cov/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage trunk_strays
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source rules/clock_layers.tcl
set block [ord::get_db_block]

# Repair the trunk routes' markers around the held trunk
set markers [repair_around_trunk $block $build/reports/trunk_repair_drc.rpt]
puts "router markers around the held trunk: $markers"

# Keep the database for the last route, which judges every net against the trunk's ordinary wires
save_stage trunk_repaired
