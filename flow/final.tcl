# Apiary-SF final views and extracted timing

source flow/common.tcl
set clock_tree_built 1
read_checkpoint 5_route.odb

# supplies
# Repair buffers and fill placed during routing come without supply
# connections in the database, so they are tied here.
global_connect
file mkdir $build/reports

# views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v
exec $::env(PYTHON_EXE) flow/stream.py $build/6_final.def $build/6_final.gds >@ stdout 2>@ stderr

# extracted timing
# The platform has one set of extraction rules. The SPEF is read back for
# each corner, since a single read leaves the fast corner a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/6_final_hold.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
