# savory_cov second route of stray trunk nets

source flow/savory_cov/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage trunk_first
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7
source rules/clock_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route again the trunk nets that left lower metal beyond 0.5 um of their own cells
# Only the stray nets' own windows are open here, and every other net, the rest of the trunk included, is
# held, so a net can no longer jog down inside another trunk net's window.
set strays [stray_trunk_nets $block M6 [expr {int(0.5 * $dbu)}]]
puts "trunk strays: [llength $strays] nets, [join [lmap net $strays {$net getName}]]"
if {[llength $strays] > 0} {
  route_trunk_alone $block $strays {M2 M3 M4 M5} [expr {int(0.45 * $dbu)}] [expr {int(0.1 * $dbu)}] \
    $build/reports/trunk_strays_drc.rpt 6
  puts "trunk strays after the second route: [llength [stray_trunk_nets $block M6 [expr {int(0.5 * $dbu)}]]] nets"
}
save_stage trunk_strays
