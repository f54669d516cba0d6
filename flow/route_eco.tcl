source $::env(SCRIPTS_DIR)/load.tcl

# Setup ECO on the routed database by threshold-voltage swaps only. An ASAP7 cell and its R, L and SL
# variants share one footprint and one pin geometry, so a swap leaves every wire where the router put it
# and needs no routing. The swaps are checked below: a change of any other kind stops the stage.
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
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {$parasitics eq "global_route"} {
  load_design $input 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  utl::error FLW 9201 "route ECO: ILF_ECO_PARASITICS is '$parasitics', not spef or global_route"
}
set_dont_use $::env(DONT_USE_CELLS)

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
repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
report_slack after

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
