# cov_slice fill and final database

# The routed database is trunk.odb, or eco.odb once the ECO stage has run (SLICE_FINAL_SOURCE)
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage $::env(SLICE_FINAL_SOURCE)

# Take off the placement blockages of the crowded area, so that fill closes the wells under them
# Rows left empty there had 1,402 n-well pieces without a tap in run s7.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill every free site in the rows, keeping the taps
# The placer fills each gap with cells of its neighbours' threshold implant, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist, before extraction drops the router's patches
source flow/common/net_names.tcl
rename_nets_like_instances [ord::get_db_block]
save_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Report timing on extracted wires, one corner at a time in the report stage
report_design_area
