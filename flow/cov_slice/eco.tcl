# cov_slice timing ECO on the routed slice

source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage trunk
source flow/common/net_names.tcl
rename_nets_like_instances [ord::get_db_block]
source flow/cov_slice/wire_rc.tcl
source rules/cell_padding.tcl
set_routing_layers -signal M2-M6
source rules/clock_layers.tcl
set block [ord::get_db_block]

# Time the routed wires at both corners from the routed slice's SPEF
# The kit has one set of extraction rules, so both corners read the same parasitics. Nets that the
# repair makes or changes fall back to the placement estimate.
estimate_parasitics -placement
read_spef -corner slow $build/trunk.spef
read_spef -corner fast $build/trunk.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Keep the routed database as it is when its timing is met
# A first version of this stage extracted in its own session, which drops the router's patches, and its
# detailed route after eight hold buffers began with two million markers. The stage changes nothing that
# it need not change.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $capacitances]
if {$setup >= 0 && $hold >= 0 && $slews == 0 && $capacitances == 0} {
  puts "eco: routed timing met, no change"
  save_stage eco
  exit 0
}

# Note each cell's place and nets, so that the nets of cells that move or change can be rerouted
set before {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict lappend nets_before [$inst getName] [[$iterm getNet] getName]
    }
  }
}

# Repair slew, setup and hold on the routed wires
# Buffer removal is left out, because it would undo hold repair, and it crashed in run s8 (signal 11
# in the resizer's buffer removal on a probe input's hold chain). The setup margin covers the detours of
# the nets routed again: run s9 read +0.1 ps here and -3.3 ps once they were routed.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin 5
repair_timing -hold -hold_margin 5

# Legalize only the new and resized cells, with every unchanged cell locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net that touches a new, moved or resized cell, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed cell leaves its former nets with wires to pins that no longer exist
dict for {name names} $nets_before {
  if {[$block findInst $name] ne "NULL"} continue
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
file delete -force $build/reports/eco_drc.rpt
detailed_route -save_guide_updates -output_drc $build/reports/eco_drc.rpt -verbose 1
global_connect

# Keep a database with router markers apart, and fail the stage
set markers [router_marker_count $build/reports/eco_drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  save_stage eco_markers
  exit 1
}
save_stage eco
