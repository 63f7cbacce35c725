# Pin placement clear of the M6 straps, shared by floorplan and placement

# The M6 straps run to the west and east edges, and an M6 pin on the track
# beside one breaks the wide-metal spacing (seven markers in route 3). The
# stretch of edge under each strap, with a margin, is kept free of pins.
proc place_block_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin 0.2
  set excludes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        if {[$wire xMin] > [$die xMin] && [$wire xMax] < [$die xMax]} continue
        set low [expr {double([$wire yMin]) / $dbu - $margin}]
        set high [expr {double([$wire yMax]) / $dbu + $margin}]
        foreach edge {left right} {
          if {($edge eq "left" && [$wire xMin] == [$die xMin]) || ($edge eq "right" && [$wire xMax] == [$die xMax])} {
            lappend excludes -exclude [format "%s:%.3f-%.3f" $edge $low $high]
          }
        }
      }
    }
  }
  if {![llength $excludes]} {
    utl::error FLW 20 "no M6 strap reaches the west or east edge"
  }
  utl::report "pins: [expr {[llength $excludes] / 2}] strap intervals kept free"
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} {*}$excludes
}
