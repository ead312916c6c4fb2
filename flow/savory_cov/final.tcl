# savory_cov fill and final views

source flow/savory_cov/stage.tcl
source flow/savory_cov/clock.tcl
source flow/common/cell_counts.tcl
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# Fill the rows with plain filler cells
# Decap cells are left out, because once the wires are in they can break spacing to them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Write the database, the DEF and the netlist
source flow/common/net_names.tcl
rename_nets_like_instances [ord::get_db_block]
save_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/final.v

# Report counts and timing on the placement's wire estimate at both corners
estimate_parasitics -placement
report_cell_counts $build/reports/final_counts.txt
report_design_area
report_corner_slacks $build/reports/final_slack.txt
