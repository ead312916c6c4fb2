# cov_slice parasitics of the routed slice for the ECO

# Extraction drops the detailed router's patches from the session's database, so it runs in a session
# of its own that saves nothing but the SPEF.
source flow/common/stage.tcl
read_db $build/trunk.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/trunk.spef
puts "wrote $build/trunk.spef"
