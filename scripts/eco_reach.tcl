# Setup of the routed base revision at the ECO clock (1.0667 ns): worst slack
# and failing endpoints on the final stage's extraction, in both modes' terms
# usage: openroad -no_init -exit scripts/eco_reach.tcl   (DESIGN, BUILD set)

foreach {name value} {DESIGN apiary_sf BUILD build/apiary_sf THREADS 4} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/common.tcl
set clock_period 1066.7
set clock_tree_built 1
foreach file [list $build/6_final.odb $build/6_final.spef] {
  if {![file readable $file]} {
    puts "eco_reach: FAIL, cannot read $file"
    exit 1
  }
}
read_checkpoint 6_final.odb
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

set failing 0
foreach end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0.0] {
  incr failing
}
puts [format "eco_reach: at %.1f ps, worst setup slack %.1f ps, %d failing endpoints, TNS %.1f ps" \
  $clock_period [expr {1e12 * [sta::worst_slack_cmd max]}] $failing \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
