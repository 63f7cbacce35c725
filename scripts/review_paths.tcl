# Paths that the design review asked for, on the final database: hold at the
# SRAM inputs (R8), the S1 issue path (R8) and the exclusion kill path (R9)
# usage: openroad -no_init -exit scripts/review_paths.tcl  (BUILD, DESIGN as for the flow)
# It must fail when a path is missing: REVIEW_KILL=nothing openroad ... scripts/review_paths.tcl

foreach {name value} {DESIGN apiary_sf BUILD build/apiary_sf THREADS 4} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
source flow/common.tcl
set clock_tree_built 1
# CHECKPOINT is the routed database, 6_final.odb in $build unless a path
# names another (the ECO revision's round); PERIOD sets that revision's clock.
set db [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "$build/6_final.odb"}]
if {[info exists ::env(PERIOD)]} {
  set clock_period $::env(PERIOD)
}
set build [file dirname $db]
read_checkpoint [file tail $db]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $db].spef
}
set failures 0

# SRAM inputs, hold at the fast corner
set sram_inputs [get_pins -of [get_cells -hier *u_macro] -filter "direction == input && name != clk"]
set s1_cells [get_cells u_ingress.*]
set kill_pattern [expr {[info exists ::env(REVIEW_KILL)] ? $::env(REVIEW_KILL) : "forward_kill*"}]
set kill_cells [get_pins -quiet $kill_pattern/D]

foreach {label args} [list \
    "R8 SRAM input hold (fast)" [list -path_delay min -corner fast -to $sram_inputs] \
    "R8 S1 issue to SRAM (slow)" [list -path_delay max -corner slow -from $s1_cells -to $sram_inputs] \
    "R9 kill path (slow)" [list -path_delay max -corner slow -to $kill_cells]] {
  if {$label eq "R9 kill path (slow)" && ![llength $kill_cells]} {
    puts "review_paths: FAIL, no register matches $kill_pattern"
    incr failures
    continue
  }
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    puts "review_paths: FAIL, no path for $label"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  puts [format "review_paths: %-28s slack %7.1f ps, %s -> %s" $label \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$args -format full_clock_expanded -digits 1 >> $build/reports/review_paths.rpt
}
if {$failures} { exit 1 }
