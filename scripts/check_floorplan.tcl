# Floorplan and scan chain targets on a placed database
# usage: openroad -no_init -exit -db build/apiary_sf/3_place.odb scripts/check_floorplan.tcl
# It must fail on a copy with one macro turned round:
#   openroad -no_init -exit -db build/apiary_sf/3_place.odb <(echo 'set m [[ord::get_db_block] findInst
#     {u_exclusion.g_bank\[1\].g_way\[0\].u_sram.u_macro}]; $m setPlacementStatus PLACED;
#     $m setOrient MY; write_db /tmp/turned.odb')
#   openroad -no_init -exit -db /tmp/turned.odb scripts/check_floorplan.tcl
# and on a copy with the scan input of one flop cut:
#   openroad -no_init -exit -db build/apiary_sf/3_gpl.odb <(echo 'foreach i [[ord::get_db_block] getInsts] {
#     if {[string match SDFH* [[$i getMaster] getName]]} { [$i findITerm SI] disconnect; break } };
#     write_db /tmp/cut.odb')
#   openroad -no_init -exit -db /tmp/cut.odb scripts/check_floorplan.tcl

if {[ord::get_db_block] eq "NULL"} {
  puts "FAIL no database: give one with -db"
  exit 1
}
set block [ord::get_db_block]
set failures 0

proc figure {name value low high {unit ""}} {
  global failures
  set verdict ok
  if {$value < $low || $value > $high} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s %-28s %8.2f%s  (%s to %s)" $verdict $name $value $unit $low $high]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {dbu} { ord::dbu_to_microns $dbu }

proc center_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc center_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }

proc area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# cells and macros
# Fill and decap are left out of the cell area; taps and buffers count.
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  }
}
set core [$block getCoreArea]
set core_area [area $core]
if {[llength $macros] != 24} { fail "[llength $macros] macros, expected 24" }

# utilization
# The plan's figure is cell area over the core less the macros, at most 56%.
# The outline is frozen, so area recovered after the freeze leaves it lower,
# and no lower bound is set. Sign-off's own figure counts the macros too.
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  figure "utilization (plan), routed" $utilization 0 56 %
} else {
  figure "utilization (plan), placed" $utilization 0 56 %
}
puts [format "     %-28s %8.2f%%" "utilization (with macros)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# outline
# The core is frozen at 150.282 x 200.880 um, with 2.16 um of die north and
# south of it.
set die [$block getDieArea]
figure "die area" [area $die] 0 30900 " um2"
figure "core width" [microns [$core dx]] 150.282 150.282 " um"
figure "core height" [microns [$core dy]] 200.880 200.880 " um"

# macro columns and rows
# Columns are told apart by their west edge, rows by their south edge; both
# are numbered from the west and from the north.
set column_edges [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set row_edges [lsort -integer -decreasing -unique [lmap inst $macros {[$inst getBBox] yMin}]]
if {[llength $column_edges] != 6 || [llength $row_edges] != 4} {
  fail "macros stand in [llength $column_edges] columns and [llength $row_edges] rows, expected 6 and 4"
}
foreach inst $macros {
  set column [lsearch $column_edges [[$inst getBBox] xMin]]
  set row [lsearch $row_edges [[$inst getBBox] yMin]]
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {g_slice\[(\d+)\].*g_bank\[(\d+)\]} $name -> slice bank]} {
    set expected [list [expr {2 + 2 * ($slice % 2) + $bank}] [expr {$slice / 2}] fakeram_256x64]
  } elseif {[regexp {u_exclusion.*g_bank\[(\d+)\].*g_way\[(\d+)\]} $name -> bank way]} {
    set expected [list $bank $way fakeram7_256x34]
  } else {
    fail "macro $name has no slot"
    continue
  }
  if {[list $column $row $master] ne $expected} {
    fail "macro $name ($master) in column $column row $row, expected column [lindex $expected 0] row [lindex $expected 1]"
  }

  # orientation: pins face the channel of the pair
  set orientation [$inst getOrient]
  set wanted [expr {[lindex $expected 0] % 2 ? "R0" : "MY"}]
  if {$orientation ne $wanted} {
    fail "macro $name is $orientation, expected $wanted"
  }
}
puts [format "     %-28s %d columns, %d rows" "macros" [llength $column_edges] [llength $row_edges]]

# stacked macros
# rd_out[0] lies 0.048 um above an SRAM's bottom edge, so the macro below must
# stand at least 0.024 um lower for the 0.072 um wide-metal spacing on M4.
set smallest_gap ""
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] != [$box xMin] || [$other_box yMax] > [$box yMin]} continue
    set gap [microns [expr {[$box yMin] - [$other_box yMax]}]]
    if {$gap < 1.0 && ($smallest_gap eq "" || $gap < $smallest_gap)} { set smallest_gap $gap }
  }
}
if {$smallest_gap eq ""} {
  fail "no stacked macros found"
} else {
  figure "gap between stacked macros" $smallest_gap 0.024 1.0 " um"
}

# regions
# Channels A, B and C lie between the two columns of each pair, outside the
# middle channel. The middle channel runs between the macro rows from the
# west edge to the east channel, which takes everything east of the macros.
proc column_span {column} {
  global macros column_edges
  set low ""
  set high ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] != [lindex $column_edges $column]} continue
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
  }
  list $low $high
}
set macro_top_south [lindex [lsort -integer [lmap inst $macros {
  expr {[[$inst getBBox] yMax] < [$core yCenter] ? [[$inst getBBox] yMax] : [$core yMin]}
}]] end]
set macro_bottom_north [lindex [lsort -integer [lmap inst $macros {
  expr {[[$inst getBBox] yMin] > [$core yCenter] ? [[$inst getBBox] yMin] : [$core yMax]}
}]] 0]
set east_edge [lindex [column_span 5] 1]
set regions [dict create]
foreach {channel west east} {A 0 1 B 2 3 C 4 5} {
  set x0 [lindex [column_span $west] 1]
  set x1 [lindex [column_span $east] 0]
  dict set regions "channel $channel" [list \
    [list $x0 [$core yMin] $x1 $macro_top_south] \
    [list $x0 $macro_bottom_north $x1 [$core yMax]]]
}
dict set regions "east channel" [list [list $east_edge [$core yMin] [$core xMax] [$core yMax]]]
dict set regions "middle channel" [list [list [$core xMin] $macro_top_south $east_edge $macro_bottom_north]]

# Each cell counts toward the region that holds its centre.
dict for {region boxes} $regions {
  set used($region) 0.0
  set size($region) 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set size($region) [expr {$size($region) + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set x [center_x $box]
  set y [center_y $box]
  dict for {region boxes} $regions {
    foreach rectangle $boxes {
      lassign $rectangle x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set used($region) [expr {$used($region) + [area $box]}]
      }
    }
  }
}

# A region may be at most ten points fuller than the block, since an overfull
# channel is what congests. An empty one costs only area: channel A keeps
# little but the exclusion macros' pin access once the middle channel is
# tall enough for the ingress and exclusion logic (8% at place 4).
dict for {region boxes} $regions {
  set width [microns [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]]
  puts [format "     %-28s %8.2f um wide, %.0f um2" $region $width $size($region)]
  figure "$region density" [expr {100.0 * $used($region) / $size($region)}] \
    0 [format %.0f [expr {$utilization + 10}]] %
}

# keep-outs
# No cell may stand within 0.54 um of a macro.
set halo [ord::microns_to_dbu 0.54]
set keep_outs [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]
}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out k0 l0 k1 l1 name
    if {$x1 > $k0 && $x0 < $k1 && $y1 > $l0 && $y0 < $l1} {
      incr intruders
      if {$intruders <= 5} { puts "     [$inst getName] lies in the keep-out of $name" }
    }
  }
}
figure "cells in macro keep-outs" $intruders 0 0

# pin sides
# Each group must lie on its edge: the snoop channels on the west edge in the
# middle channel, slice i on the east edge beside macro row i/2 with the
# slices in order from the north, the clock, reset and test pins on the south.
proc pin_boxes {pattern} {
  global block
  set boxes {}
  foreach term [$block getBTerms] {
    if {![string match $pattern [$term getName]] || [$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      lappend boxes {*}[lmap shape [$pin getBoxes] {list [$term getName] $shape}]
    }
  }
  return $boxes
}
proc check_side {pattern side low high} {
  global die
  set count 0
  foreach entry [pin_boxes $pattern] {
    lassign $entry name box
    set along [expr {$side in {west east} ? [center_y $box] : [center_x $box]}]
    set on_edge [dict get [dict create \
      west [expr {[$box xMin] == [$die xMin]}] \
      east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}]] $side]
    if {!$on_edge || $along < $low || $along > $high} {
      fail "pin $name is off its stretch of the $side edge"
    }
    incr count
  }
  return $count
}
set row_tops [lmap edge $row_edges {expr {$edge + [ord::microns_to_dbu 42.0]}}]
set pins [check_side snp_* west $macro_top_south $macro_bottom_north]
set previous_low [$die yMax]
for {set slice 0} {$slice < 8} {incr slice} {
  set row [expr {$slice / 2}]
  incr pins [check_side slc${slice}_* east [lindex $row_edges $row] [lindex $row_tops $row]]
  set ys [lmap entry [pin_boxes slc${slice}_*] {center_y [lindex $entry 1]}]
  if {[tcl::mathfunc::max {*}$ys] > $previous_low} {
    fail "slice $slice pins reach above slice [expr {$slice - 1}]"
  }
  set previous_low [tcl::mathfunc::min {*}$ys]
}
foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out*} {
  incr pins [check_side $pattern south $east_edge [$die xMax]]
}
figure "pins checked" $pins 948 948

# scan chains
# Each chain is traced from its scan_in port, SI to QN, through any buffers,
# delay cells or inverters between flops, and must end at its own scan_out.
# A net that leads to two links or to none breaks the chain there. The scan
# pins' side is checked with the other south pins above.
proc scan_links {net} {
  set links {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend links [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $links
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chain [dict create]
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    if {$net eq "NULL"} {
      fail "chain $index breaks after $length flops at an unconnected output"
      break
    }
    set links [scan_links $net]
    if {[llength $links] != 1} {
      fail "chain $index breaks after $length flops: net [$net getName] leads to [llength $links] links"
      break
    }
    lassign [lindex $links 0] kind link
    if {$kind eq "port"} {
      if {$link ne "scan_out\[$index\]"} {
        fail "chain $index ends at $link"
      } else {
        lappend lengths $length
      }
      break
    }
    if {[dict exists $on_chain $link]} {
      fail "chain $index meets [$link getName] a second time"
      break
    }
    dict set on_chain $link $index
    incr length
    set net [[$link findITerm QN] getNet]
  }
}
figure "scan chains traced" [llength $lengths] 16 16
if {[llength $lengths]} {
  puts [format "     %-28s %d to %d flops" "scan chain length" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
  figure "scan chain length spread" \
    [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}] 0 1
}
figure "scan flops off the chains" [expr {$scan_flops - [dict size $on_chain]}] 0 0

# pins beside the straps
# An M6 pin must keep the wide-metal spacing (0.072 um) from every M6 strap.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} { lappend straps $wire }
    }
  }
}
set spacing [ord::microns_to_dbu 0.072]
set crowded 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      foreach strap $straps {
        if {[$box xMax] + $spacing > [$strap xMin] && [$box xMin] - $spacing < [$strap xMax]
            && [$box yMax] + $spacing > [$strap yMin] && [$box yMin] - $spacing < [$strap yMax]} {
          incr crowded
          if {$crowded <= 5} { puts "     pin [$term getName] lies within 0.072 um of an M6 strap" }
        }
      }
    }
  }
}
if {![llength $straps]} { fail "no M6 straps found" }
figure "M6 pins beside straps" $crowded 0 0

# routing layers
# Signals stay on M1 to M7: pins, and the routing range the flow left in
# the database.
set top_signal_level 7
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        fail "pin [$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
figure "top signal routing level" [$block getMaxRoutingLayer] 2 $top_signal_level

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
