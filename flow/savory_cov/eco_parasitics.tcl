# savory_cov parasitics of the routed top for the ECO

# Extraction drops the detailed router's patches from the session's database, so it runs in a session of
# its own that saves nothing but the SPEF, as the slice's does.
source flow/savory_cov/stage.tcl
read_db $build/route.odb

# Rename the clock tree's leaf nets apart from their drivers, as the ECO session does, so that the SPEF's
# nodes name the same nets
source flow/common/net_names.tcl
rename_nets_like_instances [ord::get_db_block]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
puts "wrote $build/route.spef"
