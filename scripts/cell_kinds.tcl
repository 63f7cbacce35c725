# Cells of a database by kind, from the names that each flow step gives
# usage: openroad -no_init -exit -db DATABASE scripts/cell_kinds.tcl

if {[ord::get_db_block] eq "NULL"} {
  puts "FAIL no database: give one with -db"
  exit 1
}

# name patterns, first match wins
set kinds {
  fill       {master FILLER*}
  taps       {master TAPCELL*}
  macros     {block}
  clock      {name {clkbuf_* clkload* clknet* clone_gate_*}}
  hold       {name hold*}
  ports      {name {input* output*}}
  repair     {name {rebuffer* split* wire* buffer* gate_clone* place* max_cap* max_length* load_slew* rsz*}}
  netlist    {other}
}
set counts [dict create]
set areas [dict create]
foreach {kind rule} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  foreach {kind rule} $kinds {
    lassign $rule by patterns
    set match 0
    switch $by {
      master { set match [string match $patterns [$master getName]] }
      block { set match [$master isBlock] }
      name { foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } } }
      other { set match 1 }
    }
    if {$match} break
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total 0
set total_area 0.0
foreach {kind rule} $kinds {
  puts [format "%-8s %7d cells %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {fill macros}} {
    incr total [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
}
puts [format "%-8s %7d cells %9.1f um2 (fill and macros left out)" placed $total $total_area]
