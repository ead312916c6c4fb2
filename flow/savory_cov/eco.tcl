# savory_cov timing ECO on the routed top

source flow/savory_cov/stage.tcl
source flow/savory_cov/clock.tcl
source flow/common/cell_counts.tcl
set ::clock_tree_built 1
source flow/common/net_names.tcl
source rules/cell_padding.tcl

# Read the routed top, its views and the wires' SPEF at both corners, then the constraints
# The port budgets count from the register nearest the mean clock arrival, which sdc.tcl picks when the
# constraints are read. Read before the wires, as the other stages do, they counted from a register picked
# on the unwired tree, whose early arrival at FF is 13.9 ps before that of sign-off's pick, so input paths
# read hold 14 ps worse and setup 15 ps better than in sign-off (run t12a). The kit has one set of extraction
# rules, so both corners read the same parasitics. Nets that the repair makes or changes fall back to the
# placement estimate.
read_db $build/route.odb
source flow/savory_cov/views.tcl
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
rename_nets_like_instances [ord::get_db_block]
set_routing_layers -signal M2-M7
source rules/clock_layers.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
read_sdc constraints/savory_cov.sdc
set_propagated_clock [all_clocks]
report_corner_slacks $build/reports/eco_before_slack.txt

# Margins
# Many registers stand within a fraction of a picosecond of the mean arrival, and their early and late
# arrivals differ by more, so a small change of the layout can move the port budgets' reference by several
# picoseconds. The setup margin covers that.
# A slice's timing view leaves out the slice's own on-chip variation derates, so its hold arcs at FF read
# short of the flat netlist: at probe_data[263] of slice 4 the view's hold arc is 60.3 ps where the flat
# path gives 69.5 ps (capture clock 121.0 ps late-derated, data 58.4 ps early-derated, hold time 6.9 ps).
# The probe pins get a hold margin of their own for that: in run t12e, 15 ps here left the flat netlist
# +2.5 ps on the probe inputs at FF.
set eco_setup_margin 10
set probe_hold_margin 15
set eco_hold_margin 5
set guard_margin 10
puts "eco: setup margin $eco_setup_margin ps, probe pins' hold margin $probe_hold_margin ps, other hold margin $eco_hold_margin ps, setup kept in hold repair $guard_margin ps"
foreach name [array names ::clock_arrival::chosen] {
  puts "eco: port budgets count from $name"
}
set probe_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cov_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {^probe_(valid|half|data)} [[$iterm getMTerm] getName]]} {
      lappend probe_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
proc probe_pins_short {pins margin} {
  set short 0
  foreach pin $pins {
    if {[get_property $pin slack_min] < $margin} { incr short }
  }
  return $short
}
set probe_short [probe_pins_short $probe_pins $probe_hold_margin]

# Find the clock nets with a sink over the clock slew margin at the slow corner
# The specification's clock slew limit of 60 ps holds at TT, and the tree is built to meet it at SS, whose
# slew is never less. The margin covers the difference between this SPEF and sign-off's extraction.
set clock_slew_margin 55
proc slow_clock_nets {margin} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $margin} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
set slow_clock [slow_clock_nets $clock_slew_margin]
puts "eco: [llength $slow_clock] clock nets with a sink over $clock_slew_margin ps of slew"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d probe pins under %d ps of hold, %d slew and %d capacitance violations" \
  $setup $hold $probe_short $probe_hold_margin $slews $capacitances]

# Keep the routed database as it is when its timing is met
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $probe_short == 0 && $slews == 0 && $capacitances == 0 &&
    [llength $slow_clock] == 0} {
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

# Repair slew, setup and hold on the routed wires, the probe pins' hold to their own margin
# Buffer removal is left out, because it would undo hold repair. The setup margin covers the detours of the
# nets routed again, as in the slice's ECO.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $eco_setup_margin
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells

# Put a hold cell in front of each probe pin short of its margin, at the pin, up to two rounds
# The resizer's hold repair stops at its worst endpoint: with the probe nets alone open to it and another
# net's endpoint worst, it inserted nothing on them (run t12c).
set probe_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach pin $probe_pins {
    if {[get_property $pin slack_min] < $probe_hold_margin} { lappend short $pin }
  }
  if {![llength $short]} break
  foreach pin $short {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
      -buffer_name probe_hold_${round}_$probe_buffers
    incr probe_buffers
  }
  puts "eco: round $round put a hold cell in front of [llength $short] probe pins"
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $guard_margin -max_buffer_percent 100
set_dont_use $hold_cells

# Move the driver of each slow clock net to the middle of its sinks
# In run t15 a leaf buffer of the readout stood 20 to 37 um from its 21 flops, and the wire alone took the
# far sinks from 25 ps to 66 ps of slew at TT. The legalization below finds the nearest free site. The moved
# nets keep their old SPEF in this session, so their new slew is read by sign-off, not here.
foreach net $slow_clock {
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$driver eq "" || ![llength $xs]} continue
  set box [$driver getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - ([$box yMax] - [$box yMin]) / 2}]
  puts "eco: clock net [$net getName]: [$driver getName] moved from [$driver getLocation] toward $x $y"
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Legalize only the new, resized and moved cells, with every unchanged cell locked in place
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

# Count the router's remaining violations, keep a database with markers apart, and fail the stage
set violations 0
set channel [open $build/reports/eco_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts "eco router violations: $violations"
if {$violations > 0} {
  save_stage eco_markers
  exit 1
}

# Report the repaired timing on the placement estimate of the new wires
puts [format "eco: %d probe pins under %d ps of hold after the repair" [probe_pins_short $probe_pins $probe_hold_margin] $probe_hold_margin]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    puts "eco: [$inst getName] now at [$inst getLocation]"
  }
}
report_corner_slacks $build/reports/eco_after_slack.txt
report_cell_counts $build/reports/eco_counts.txt
save_stage eco
