# Apiary-SF extraction of the routed database, in a session of its own

# Extraction drops the router's patches from the wires in memory, so the
# session that repairs and routes the changes must not extract first. This
# one writes the parasitics that the final stage reads.
source flow/common.tcl
set clock_tree_built 1
read_checkpoint 5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
