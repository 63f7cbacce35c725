# Apiary-SF clock tree and post-tree repair

source flow/common.tcl
read_checkpoint 3_place.odb
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own and clock them
# well ahead of the flops that drive and capture them. Their clock pins are
# taken off here and given a leaf of the register tree once it exists.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set sram_root [$pin getNet]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_sink_cluster_size \
  -sink_clustering_max_diameter $cts_sink_cluster_diameter -repair_clock_nets

# long leaf nets
# A last-level net wider than the span is halved across its longer side, the
# second half going to a copy of its buffer, until every part fits.
set dbu [$block getDbUnitsPerMicron]
set work {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend work $net }
}
set splits 0
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set driver ""
  set loads {}
  set last_level 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set last_level 0 }
    }
  }
  if {$driver eq "" || !$last_level || [llength $loads] < 2} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $cts_leaf_span * $dbu} continue

  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$splits]
  set copy_net [odb::dbNet_create $block clknet_split_$splits]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load [lrange $loads $half end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
  }
  foreach inst [list $driver $copy] part [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
    set x 0
    set y 0
    foreach load $part {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend work $net $copy_net
  incr splits
}
puts "cts: $splits leaf nets split"

# SRAM clock leaves
# Each macro gets a buffer beside its clock pin, driven from the net of the
# nearest leaf of its own ungated clock, so that every macro sits one buffer
# after the leaves. The search follows buffers only and never passes a clock
# gate. A leaf drives registers and no further buffer.
set leaf_buffers {}
set nets [list $sram_root]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output
    set registers 0
    set buffers 0
    foreach sink [$output getITerms] {
      set master [[[$sink getInst] getMaster] getName]
      if {[string match SDFH* $master]} { incr registers }
      if {[string match BUF* $master] && [$sink isInputSignal]} { incr buffers }
    }
    if {$registers && !$buffers} {
      lappend leaf_buffers [list $inst {*}[lrange [[$inst findITerm Y] getAvgXY] 1 2]]
    }
  }
}
if {![llength $leaf_buffers]} {
  error "cts: no register leaf found below [$sram_root getName]"
}
set sram_buffer [[ord::get_db] findMaster $cts_sram_buffer]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set outline [[$pin getInst] getBBox]
  if {$pin_x < ([$outline xMin] + [$outline xMax]) / 2} {
    $buffer setLocation [expr {[$outline xMin] - $gap}] $pin_y
  } else {
    $buffer setLocation [expr {[$outline xMax] + $gap / 4}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts: [[$pin getInst] getName] from [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um away"
  incr index
}
global_connect

# constraints after the tree
# Port budgets are measured from the mean register clock arrival, so the
# constraints are read again now that the tree exists.
set clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair
# Legalizing the hold cells cost about 20 ps of setup, so setup is repaired
# once more on the legal placement.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/4_cts_hold.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/4_cts.odb
