# Clock insertion delay, skew and tree slew in each mode and corner
# Bad input (must fail, a 20 ps clock slew limit): (cat constraints/func.sdc; echo 'set_max_transition -clock_path 20 [all_clocks]') > build/checks/tight.sdc && MODE=func SDC=build/checks/tight.sdc openroad -no_init -exit scripts/clock_report.tcl

foreach {name value} {DESIGN apiary_sf BUILD build/apiary_sf THREADS 4 CHECKPOINT 6_final.odb} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}

# Each mode gets a session of its own, because the timer crashed when the
# second mode's constraints were read over the first.
if {![info exists ::env(MODE)]} {
  set status 0
  foreach mode {func shift} {
    set ::env(MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  exit $status
}
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set checkpoint $::env(CHECKPOINT)
set failures 0

proc fail {message} {
  global failures mode
  puts "clock_report: FAIL, $mode: $message"
  incr failures
}

source flow/common.tcl
# CHECKPOINT names a file in $build, or a path (the ECO revision's round);
# PERIOD sets the clock of that revision.
set db [expr {[file dirname $checkpoint] eq "." ? "$build/$checkpoint" : $checkpoint}]
if {[info exists ::env(PERIOD)]} {
  set clock_period $::env(PERIOD)
}
foreach file [list $db $sdc] {
  if {![file exists $file]} {
    puts "clock_report: FAIL, $file is missing"
    exit 1
  }
}
read_db $db
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# parasitics
# A routed database must come with the SPEF that the final stage extracted
# from it. Before routing the placement estimate is all there is.
set spef [file rootname $db].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef] && [file mtime $spef] >= [file mtime $db]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "parasitics: $spef"
} elseif {$routed} {
  puts "clock_report: FAIL, $checkpoint is routed but $spef is missing or older"
  exit 1
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# tree and sinks
# The tree is followed from the clk port through buffers, inverters and
# clock gates. Registers and macros end it.
set tree_pins {}
set sinks {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {![string match ICG* [$master getName]] && ([$master isBlock] || [$master isSequential])} {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        fail "the clock reaches data pin $pin"
        continue
      }
      lappend sinks $pin [expr {[$master isBlock] ? "macros" : "registers"}]
      lappend tree_pins $pin
      continue
    }
    lappend tree_pins $pin
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_pins [$inst getName]/[[$output getMTerm] getName]
        lappend nets [$output getNet]
      }
    }
  }
}
set registers 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr registers
  }
}
if {[llength $sinks] / 2 != $registers + $macros} {
  fail "the tree reaches [expr {[llength $sinks] / 2}] sinks, the design has $registers registers and $macros macros"
}

# clock-path slew limit
# The timer keeps no readable copy of a clock-path limit, so it is caught
# here as the SDC sets it.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}

# Nominal arrival of the rising clock edge at a pin by corner, in ps. It is
# taken midway between the early and the late arrival, so that the 5% derates
# cancel.
proc rise_arrivals {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times $corner [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
  set nominal {}
  dict for {corner values} $times {
    dict set nominal $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $nominal
}

proc statistics {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]
}

# constraints
set clock_slew_limits {}
set clock_tree_built 1
read_sdc $sdc

# The timer passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register of shift mode without a clock. scan_en
# selects no clock path, so its case is lifted for these measurements.
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max
set limit ""
if {[llength $clock_slew_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_slew_limits]
}

# arrivals
set unclocked 0
foreach {pin kind} $sinks {
  set nominal [rise_arrivals $pin]
  foreach corner {slow fast} {
    if {[dict exists $nominal $corner]} {
      lappend values($corner,$kind) [dict get $nominal $corner]
      lappend values($corner,all) [dict get $nominal $corner]
    } elseif {[incr unclocked] <= 10} {
      fail "$corner: no clock arrives at $pin"
    }
  }
}
if {$unclocked > 10} { fail "[expr {$unclocked - 10}] more sinks without a clock" }

# per corner
set latency_rows {}
set slew_rows {}
foreach corner {slow fast} {
  foreach kind {registers macros all} {
    if {![info exists values($corner,$kind)]} {
      fail "$corner: no arrival at any of the $kind"
      continue
    }
    lappend latency_rows [list $mode $corner $kind [llength $values($corner,$kind)] {*}[statistics $values($corner,$kind)]]
  }

  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set over 0
  foreach pin $tree_pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [sta::find_scene $corner] max 0 3])}]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {[dict exists $sinks $pin] && $slew > $worst_sink} {
      set worst_sink $slew
    }
    if {$limit ne "" && $slew > $limit && [incr over] <= 10} {
      fail "$corner: clock slew [format %.1f $slew] ps at $pin is over $limit"
    }
  }
  if {$over > 10} { fail "$corner: [expr {$over - 10}] more clock slews over $limit" }
  lappend slew_rows [list $mode $corner [llength $tree_pins] $worst_sink $worst [expr {$limit eq "" ? "none" : $limit}] $over [string map {\\ ""} $worst_pin]]
}

# report
puts ""
puts "clock arrival (ps, nominal)"
puts [format "%-6s %-5s %-10s %6s %7s %7s %7s %7s" mode corner sinks count min mean max skew]
foreach row $latency_rows {
  puts [format "%-6s %-5s %-10s %6d %7.1f %7.1f %7.1f %7.1f" {*}$row]
}
puts ""
puts "clock slew over every tree pin (ps)"
puts [format "%-6s %-5s %6s %10s %7s %6s %5s  %s" mode corner pins "clock pin" worst limit over "worst pin"]
foreach row $slew_rows {
  puts [format "%-6s %-5s %6d %10.1f %7.1f %6s %5d  %s" {*}$row]
}

if {$failures} {
  puts "clock_report: FAIL, $mode, $failures problems"
  exit 1
}
puts "clock_report: $mode PASS"
