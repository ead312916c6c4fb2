# cov_slice parasitics of the routed slice for the ECO

# Extraction drops the detailed router's patches from the session's database, so it runs in a session
# of its own that saves nothing but the SPEF.
source flow/common/stage.tcl
read_db $build/trunk.odb

# Rename the clock tree's leaf nets apart from their drivers
# A SPEF node of a net that shares its name with an instance reads as a pin of that instance, so the
# ECO session would drop those resistors (1,000 warnings, run s11). The ECO session renames alike.
source flow/common/net_names.tcl
rename_nets_like_instances [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/trunk.spef
puts "wrote $build/trunk.spef"
