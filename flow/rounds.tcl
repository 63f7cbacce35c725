# Repair rounds on a routed database: the base revision's final stage and
# the timing ECO of the late change

# Name, master, location and orientation of every cell but fill.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Cells of the netlist, without fill and taps.
proc netlist_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} continue
    set inst
  }
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [netlist_cells] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  expr {100.0 * $slvt / $cells}
}

# Worst slack at each corner, the SLVT share and the worst paths, in ps.
proc report_round {round stage} {
  global eco
  set line [format "%-8s %-6s" $round $stage]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.1f hold %6.1f tns %9.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  }
  append line [format "  slvt %.2f%%" [slvt_share]]
  puts "eco: $line"
  set figures [open $eco/reports/${round}_figures.txt [expr {$stage eq "before" ? "w" : "a"}]]
  puts $figures $line
  close $figures

  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco/reports/${round}_${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $eco/reports/${round}_${stage}_hold.rpt
}

# Opens the routed database of the previous round with its extracted
# parasitics, takes the fill out and holds the clock network. start_round
# does the same for a database that is already open.
proc open_round {checkpoint spef} {
  read_checkpoint $checkpoint
  start_round $spef
}

proc start_round {spef} {
  global signal_layers clock_layers route_adjustments start_state start_cells
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  remove_fillers
  set start_state [placement_state]
  set start_cells [llength [netlist_cells]]

  # clock network
  # Clock nets and the buffers that drive them are held, and no register or
  # clock gate may take another cell, so the tree and its sinks stay exactly
  # as built. Sinks and gates are not held, because hold repair must still
  # put buffers in front of their data pins.
  set_dont_use [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG* */ASYNC*}]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  puts "eco: $held clock buffers held"

  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Legalizes and routes the round's changes, checks them against the limits
# and writes the round's database, views and parasitics.
proc finish_round {round} {
  place_changes
  set reroute [count_changes $round]
  route_changes $round $reroute
  write_round $round
}

# Legalizes new and resized cells around the others, which stay put.
proc place_changes {} {
  global start_state
  set block [ord::get_db_block]

  # placement of new and resized cells
  # Every other cell is locked, so only the changed cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $start_state $name] &&
        [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Lists the round's changed instances, checks them against the limits and
# returns the cells whose nets must be routed again.
proc count_changes {round} {
  global eco start_state start_cells change_limit slvt_limit
  set block [ord::get_db_block]
  # changed instances
  # Each instance gets one kind: added, moved (whatever else changed),
  # resized (another footprint in place) or swapped (another Vt in place). A
  # swap keeps the pin shapes, so its nets keep their wires.
  set changes {}
  set reroute {}
  set state [placement_state]
  dict for {name entry} $state {
    lassign $entry master x y orient
    if {![dict exists $start_state $name]} {
      lappend changes "$name added $master"
      lappend reroute $name
      continue
    }
    lassign [dict get $start_state $name] old_master old_x old_y old_orient
    set footprint [regsub {_ASAP7_75t_S?[LR]$} $master ""]
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
      lappend changes "$name moved $old_master $master"
      lappend reroute $name
    } elseif {$footprint ne [regsub {_ASAP7_75t_S?[LR]$} $old_master ""]} {
      lappend changes "$name resized $old_master $master"
      lappend reroute $name
    } elseif {$master ne $old_master} {
      lappend changes "$name swapped $old_master $master"
    }
  }
  dict for {name entry} $start_state {
    if {![dict exists $state $name]} {
      lappend changes "$name removed [lindex $entry 0]"
    }
  }
  set list [open $eco/${round}_changes.txt w]
  puts $list [join $changes \n]
  close $list

  # The limit on moves holds for the whole ECO, so earlier rounds count too.
  # A removed instance counts as moved.
  set kinds [dict create added 0 moved 0 resized 0 swapped 0 removed 0]
  set moved {}
  foreach file [lsort [glob $eco/round*_changes.txt $eco/${round}_changes.txt]] {
    set earlier [open $file]
    foreach change [split [read -nonewline $earlier] \n] {
      lassign $change name kind
      if {$kind in {moved removed}} {
        lappend moved $name
      }
    }
    close $earlier
  }
  foreach change $changes {
    dict incr kinds [lindex $change 1]
  }
  set moved [lsort -unique $moved]
  set limit [expr {int($change_limit / 100.0 * $start_cells)}]
  set line [format "%-8s added %d, moved %d, resized %d, swapped %d, removed %d; moved in all rounds %d of %d instances (%.2f%%, limit %.1f%%)" \
    $round {*}[dict values $kinds] [llength $moved] $start_cells \
    [expr {100.0 * [llength $moved] / $start_cells}] $change_limit]
  puts "eco: $line"
  set figures [open $eco/reports/${round}_figures.txt a]
  puts $figures $line
  close $figures
  if {[llength $moved] > $limit} {
    error "eco: [llength $moved] moved instances, over the limit of $limit"
  }
  if {[slvt_share] > $slvt_limit} {
    error [format "eco: SLVT at %.2f%% of cells, over %.0f%%" [slvt_share] $slvt_limit]
  }
  return $reroute
}

# Routes the nets of the changed cells again, to no more markers than the
# base route left.
proc route_changes {round reroute} {
  global build eco
  set block [ord::get_db_block]

  # wires of changed nets
  set nets {}
  foreach name $reroute {
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} {
        error "eco: $name would reroute clock net [$net getName]"
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets to reroute"

  # The incremental global route stops on overflow that the changes leave in
  # the macro channels, although detailed routing can clear it. It is let
  # through here, and detailed routing must then leave no more markers than
  # the base route.
  global_route -end_incremental -allow_congestion

  # every wire
  # On a routed database the detailed router reroutes the whole block in its
  # first iteration whatever changed, and then does not converge: the
  # unchanged route 4 read back and routed again stood at 2,395 markers and a
  # pin without access point (DRT-1231) after that iteration, with or without
  # the wires read anew from the DEF, and the first repair's route went from
  # 5,179 to 7,646 markers in three iterations. So every wire is taken out and
  # the block is routed again from the guides of the base route, which is
  # how the base route converged; the changed nets have new guides from the
  # incremental global route.
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Fill goes in ahead of routing, as in the base route.
  place_fill

  # detailed route
  # The router can stop on a pin without an access point (DRT-1231) on a net
  # that was never touched. The error reaches Tcl as its number only, so the
  # router's output is kept to name the pin; that net's wires are destroyed
  # and the route run again.
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco/reports/${round}_drc.rpt \
                         -save_guide_updates -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$pins eq ""} {
      error $message
    }
    set fresh 0
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: $message at $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] eq "NULL"} continue
      puts "eco: no access point at $pin, rerouting [$net getName]"
      odb::dbWire_destroy [$net getWire]
      dict set nets [$net getName] $net
      incr fresh
    }
    if {!$fresh} {
      error "eco: $message, at pins whose nets are already being rerouted"
    }
  }
  # The round may leave the markers that the base route left, no more.
  set violations [detailed_route_num_drvs]
  set report [open $build/reports/5_route_markers.txt]
  set base [string trim [read $report]]
  close $report
  puts "eco: $violations violations after detailed routing, $base in the base route"
  if {$violations > $base} {
    write_db $eco/${round}_markers.odb
    error "eco: detailed routing left $violations violations, see $eco/reports/${round}_drc.rpt and $eco/${round}_markers.odb"
  }
}

# Fill in every free site, one flavour for each Vt, since the filler must
# match its neighbours' implant.
proc place_fill {} {
  set fillers {}
  foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
}

# Writes the round's database, views and extracted timing.
proc write_round {round} {
  global eco platform
  check_placement -verbose

  # views
  write_db $eco/$round.odb
  write_def $eco/$round.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $eco/$round.v
  exec $::env(PYTHON_EXE) flow/stream.py $eco/$round.def $eco/$round.gds >@ stdout 2>@ stderr

  # extracted timing
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/$round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/$round.spef
  }
  report_round $round after
}
