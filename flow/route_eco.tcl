source $::env(SCRIPTS_DIR)/load.tcl

# Setup and hold ECO on the routed database by threshold-voltage swaps only. An ASAP7 cell and its R, L
# and SL variants share one footprint and one pin geometry, so a swap leaves every wire where the router
# put it and needs no routing. The swaps are checked below: a change of any other kind stops the stage.
#
# ILF_ECO_PARASITICS selects the parasitics: spef (default) extracts the routed database; global_route
# times a global-route database on its estimate, to judge the ECO before detailed routing.
set input [expr {[info exists ::env(ILF_ECO_INPUT)] ? $::env(ILF_ECO_INPUT) : "5_2_detail_route.odb"}]
set output [expr {[info exists ::env(ILF_ECO_OUTPUT)] ? $::env(ILF_ECO_OUTPUT) : "5_2_route.odb"}]
set parasitics [expr {[info exists ::env(ILF_ECO_PARASITICS)] ? $::env(ILF_ECO_PARASITICS) : "spef"}]

if {$parasitics eq "spef"} {
  # Extraction drops the router's patches from the database, so it runs in a session of its own.
  set spef $::env(RESULTS_DIR)/[file rootname $input].spef
  set ::env(ILF_EXTRACT_DB) $::env(RESULTS_DIR)/$input
  set ::env(ILF_EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(ILF_FLOW)/extract_spef.tcl >@ stdout 2>@ stderr
  load_design $input 5_1_grt.sdc
  set_propagated_clock [all_clocks]
} elseif {$parasitics eq "global_route"} {
  load_design $input 5_1_grt.sdc
  set_propagated_clock [all_clocks]
} else {
  utl::error FLW 9201 "route ECO: ILF_ECO_PARASITICS is '$parasitics', not spef or global_route"
}
set_dont_use $::env(DONT_USE_CELLS)

# A swap drops the parasitics of the nets on the swapped cell, and the timer then reads them as bare pins
# (on r14's global-route database: hold at FF -17.2 ps in the session against -1.5 ps once annotated
# again), so the parasitics are annotated again after every round of swaps. The wires do not change.
proc annotate {} {
  global parasitics spef
  if {$parasitics eq "spef"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -global_routing
  }
}
annotate

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "route ECO: %s %s worst setup slack %.1f ps, hold slack %.1f ps" $when $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

# the shapes of a master's pins by layer, and its size
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

report_slack before
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# 20 ps of margin by default, as the route repair of run r13 used, against the sign-off's own extraction
set margin [expr {[info exists ::env(ILF_ECO_SETUP_MARGIN)] ? $::env(ILF_ECO_SETUP_MARGIN) : 20}]

# Setup: the resizer's own Vt swap (repair_timing -sequence vt_swap) crashes on a detail-routed database
# (signal 11 in grt::GlobalRouter::addDirtyNet from dbInst::swapMaster, run r15), so the swaps are made
# here. Each path that misses setup at the slow corner by less than the margin gets up to four of its
# combinational cells one step faster (R to L, L to SL), those with the most hold slack first, and only
# where that slack exceeds the guard.
proc faster {master} {
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if {[string match "*$from" $name]} {
      return [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
    }
  }
  return NULL
}

# the pins of each path, from the endpoint back, read before any slack query, which may free the paths
proc path_pins {ends} {
  set paths {}
  foreach path_end $ends {
    set names {}
    foreach pin [[$path_end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend paths $names
  }
  return $paths
}

set hold_guard [expr {[info exists ::env(ILF_ECO_HOLD_GUARD)] ? $::env(ILF_ECO_HOLD_GUARD) : 10}]
set slow [lindex $::env(CORNERS) 0]
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [path_pins [find_timing_paths -path_delay max -corner $slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]]
  set swapped_now [dict create]
  foreach names $paths {
    set candidates {}
    foreach name [lrange $names 1 end] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        break
      }
      set master [$inst getMaster]
      if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$master isBlock]} {
        break
      }
      if {[get_property $pin direction] eq "output" && ![dict exists $swapped_now [$inst getName]]} {
        set target [faster $master]
        set hold [get_property $pin slack_min]
        if {$target ne "NULL" && $hold > $hold_guard} {
          lappend candidates [list $hold $inst $target]
        }
      }
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 3] {
      lassign $candidate hold inst target
      replace_cell [sta::find_instance [$inst getName]] [$target getName]
      dict set swapped_now [$inst getName] 1
    }
  }
  puts "route ECO: setup pass $pass, [llength $paths] endpoints under $margin ps, [dict size $swapped_now] cells swapped faster"
  if {[dict size $swapped_now] == 0} {
    break
  }
  annotate
}
report_slack "after setup"

# Hold: each path that misses hold at the fast corner by less than the margin gets up to three of its
# cells one step slower (SL to L, L to R), those with the most setup slack first, and only where that
# slack exceeds the guard. The walk goes from the endpoint back to the launching register, which may be
# swapped too when the setup slack at its output and at its own data inputs exceeds the guard. Latches,
# clock gates and the clock network keep their masters.
proc slower {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match "*$from" $name]} {
      return [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
    }
  }
  return NULL
}

# the worst setup slack over a register's data inputs
proc input_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

set hold_margin [expr {[info exists ::env(ILF_ECO_HOLD_MARGIN)] ? $::env(ILF_ECO_HOLD_MARGIN) : 2}]
set setup_guard [expr {[info exists ::env(ILF_ECO_SETUP_GUARD)] ? $::env(ILF_ECO_SETUP_GUARD) : 40}]
set hold_swaps 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set fast [lindex $::env(CORNERS) end]
  set paths [path_pins [find_timing_paths -path_delay min -corner $fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin]]
  set swapped_now [dict create]
  foreach names $paths {
    set candidates {}
    foreach name [lrange $names 1 end] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        break
      }
      # a port of the block ends the walk
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} {
        break
      }
      set master [$inst getMaster]
      set register [regexp {^S?DFF|^SDF} [$master getName]]
      if {!$register && ([regexp {^(DHL|DLL|ICG)} [$master getName]] || [$master isBlock])} {
        break
      }
      if {[get_property $pin direction] eq "output" && ![dict exists $swapped_now [$inst getName]]} {
        set target [slower $master]
        set setup [get_property $pin slack_max]
        if {$register} {
          set setup [expr {min($setup, [input_setup_slack $inst])}]
        }
        if {$target ne "NULL" && $setup > $setup_guard} {
          lappend candidates [list $setup $inst $target]
        }
      }
      if {$register} {
        break
      }
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
      lassign $candidate setup inst target
      replace_cell [sta::find_instance [$inst getName]] [$target getName]
      dict set swapped_now [$inst getName] 1
    }
  }
  puts "route ECO: hold pass $pass, [llength $paths] endpoints under $hold_margin ps, [dict size $swapped_now] cells swapped slower"
  if {[dict size $swapped_now] == 0} {
    break
  }
  incr hold_swaps [dict size $swapped_now]
  annotate
}
report_slack "after hold"

set swapped 0
set bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend bad "$name is new"
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend bad "$name moved"
  }
  if {$master ne [$inst getMaster]} {
    if {[footprint $master] ne [footprint [$inst getMaster]]} {
      lappend bad "$name changed from [$master getName] to [[$inst getMaster] getName], another footprint"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  lappend bad "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $bad]} {
  utl::error FLW 9202 "route ECO: [llength $bad] changes besides threshold-voltage swaps, first: [lindex $bad 0]"
}
puts "route ECO: $swapped cells swapped to another threshold voltage, no other change"
write_db $::env(RESULTS_DIR)/$output
