# Floorplan: outline, macros, rows, taps, power grid and pins

source flow/common.tcl
read_checkpoint 1_synth.v
set block [ord::get_db_block]
set site_width 0.054

# outline
# Frozen at RTL freeze (see the Floorplan section of the specification): the
# routed cells need 8,896 um2, which at 56% of the core less the macros and
# 4:3 gives 150.3 x 200.4 um. The width is a whole number of sites and the
# height a multiple of 2.16 um, where rows (0.27) and M4 tracks (0.048) meet,
# so that macros flush with the north edge keep their M4 pins on track.
set core_width [expr {2783 * $site_width}]
set core_height [expr {93 * 2.16}]
utl::report [format "core %.3f x %.3f um" $core_width $core_height]

# The die extends 2.16 um beyond the core to the north and south, so that the
# outermost rails lie inside it and keep their vias.
set core_y [expr {2.16}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_y $core_width [expr {$core_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro slots
# Four macro rows, numbered from the north: rows 0 and 1 stack at the north
# edge, rows 2 and 3 at the south edge, with the middle channel between them.
# Each column pair faces its own channel (MY to the west, R0 to the east) and
# pairs meet back to back.
# Stacked macros are 0.096 um apart (two M4 tracks). rd_out[0] lies 0.048 um
# above an SRAM's bottom edge, and the macro below is an M4 obstruction, which
# as wide metal needs 0.072 um. The gap puts the pin 0.144 um clear, and keeps
# both macros of a stack on the M4 track grid.
set macro_height 42.0
set stack_gap 0.096
set exclusion_width 8.93
set presence_width 16.72
foreach row {0 1 2 3} offset [list [expr {$core_height - $macro_height}] \
                                  [expr {$core_height - 2 * $macro_height - $stack_gap}] \
                                  [expr {$macro_height + $stack_gap}] 0.0] {
  set row_y($row) [expr {$core_y + $offset}]
}

# channel widths
# The width beside the macros is shared out in proportion to the cell area
# that each channel needs per micron of its height. Place 3 left the channels
# at 39% (A), 48% (B), 48% (C) and 61% (east) with shares of 9, 9, 9 and 38,
# so channel A gives up a share and the east channel takes the 5.5 um that the
# frozen outline adds, for about 52% there before the taller middle channel
# takes its part.
set channel_share {A 8 B 9 C 9 east 40}
set share_sum 0
foreach {channel share} $channel_share { incr share_sum $share }
set free_width [expr {$core_width - 2 * $exclusion_width - 4 * $presence_width}]
foreach {channel share} $channel_share {
  set channel_width($channel) [expr {round($free_width * $share / $share_sum / $site_width) * $site_width}]
}
set channel_width(east) [expr {$free_width - $channel_width(A) - $channel_width(B) - $channel_width(C)}]

set column_x(E0) 0.0
set column_x(E1) [expr {$exclusion_width + $channel_width(A)}]
set column_x(P0) [expr {$column_x(E1) + $exclusion_width}]
set column_x(P1) [expr {$column_x(P0) + $presence_width + $channel_width(B)}]
set column_x(Q0) [expr {$column_x(P1) + $presence_width}]
set column_x(Q1) [expr {$column_x(Q0) + $presence_width + $channel_width(C)}]
utl::report [format "channels: A %.3f, B %.3f, C %.3f, east %.3f, middle %.3f um" \
  $channel_width(A) $channel_width(B) $channel_width(C) $channel_width(east) \
  [expr {$core_height - 4 * $macro_height}]]

# find the macros
# Presence bank b of slice s goes to row s/2, in pair B for even slices and
# pair C for odd ones. Exclusion bank b, way w goes to row w of pair A.
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "fakeram_256x64" && [regexp {g_slice\[(\d+)\].*g_bank\[(\d+)\]} $name -> slice bank]} {
    set column [expr {$slice % 2 ? "Q" : "P"}]$bank
    set row [expr {$slice / 2}]
  } elseif {$master eq "fakeram7_256x34" && [string match *u_exclusion* $name]
            && [regexp {g_bank\[(\d+)\]} $name -> bank] && [regexp {g_way\[(\d+)\]} $name -> way]} {
    set column E$bank
    set row $way
  } else {
    utl::error FLW 1 "macro $name ($master) matches no slot"
  }
  if {[dict exists $slots $column/$row]} {
    utl::error FLW 2 "$name and another macro both claim slot $column row $row"
  }
  dict set slots $column/$row [$inst getName]
}
if {[dict size $slots] != 24} {
  utl::error FLW 3 "found [dict size $slots] of the 24 macros"
}

# place the macros
dict for {slot name} $slots {
  lassign [split $slot /] column row
  set orientation [expr {[string index $column end] eq "0" ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
    -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# rows
# A keep-out of 0.54 um (ten sites, two rows) around each macro leaves its pin
# column to the router. Wider ones cost free area quickly here, since 1 um
# along the 24 macros takes a tenth of the rows.
set macro_halo 0.54
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/taps.tcl
source flow/pdn.tcl

# pins
# Snoop channels enter at the west end of the middle channel. The east edge
# carries the slices in order from the north, two beside each macro row. Clock,
# reset and scan come in on the south edge of the east channel.
set east_x [expr {$column_x(Q1) + $presence_width}]
set middle_low [expr {$row_y(2) + $macro_height}]
set middle_high $row_y(1)
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle_low + 1}] [expr {$middle_high - 1}]] \
  -pin_names [get_ports {snp_*}]
for {set slice 0} {$slice < 8} {incr slice} {
  set row [expr {$slice / 2}]
  set top [expr {$row_y($row) + $macro_height - ($slice % 2) * $macro_height / 2}]
  set bottom [expr {$top - $macro_height / 2}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$bottom + 0.5}] [expr {$top - 0.5}]] \
    -pin_names [get_ports slc${slice}_*]
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$east_x + 1}] [expr {$core_width - 1}]] \
  -pin_names [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}]
source flow/pins.tcl
place_block_pins

write_db $build/2_floorplan.odb
