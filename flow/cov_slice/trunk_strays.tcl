# cov_slice second route of stray trunk nets

source flow/common/stage.tcl
source flow/common/trunk_route.tcl
set ::clock_tree_built 1
open_stage trunk_first
set_routing_layers -signal M2-M6
source rules/clock_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route again the trunk nets that left lower metal beyond 0.5 um of their own cells
# The first route opens every trunk cell's window to every trunk net, so a net passing over another net's
# clock gate can jog down to M4 inside that window (6 segments on 5 nets on run s9b). Here only the stray
# nets' own windows are open, and every other net, the rest of the trunk included, is held.
set strays [stray_trunk_nets $block M5 [expr {int(0.5 * $dbu)}]]
puts "trunk strays: [llength $strays] nets, [join [lmap net $strays {$net getName}]]"
if {[llength $strays] > 0} {
  route_trunk_alone $block $strays {M2 M3 M4} [expr {int(0.45 * $dbu)}] [expr {int(0.1 * $dbu)}] \
    $build/reports/trunk_strays_drc.rpt 6
  puts "trunk strays after the second route: [llength [stray_trunk_nets $block M5 [expr {int(0.5 * $dbu)}]]] nets"
}
save_stage trunk_strays
