source $::env(SCRIPTS_DIR)/load.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own.
set spef $::env(RESULTS_DIR)/5_2_detail_route.spef
set ::env(ILF_EXTRACT_DB) $::env(RESULTS_DIR)/5_2_detail_route.odb
set ::env(ILF_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(ILF_FLOW)/extract_spef.tcl >@ stdout 2>@ stderr

load_design 5_2_detail_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Slew, capacitance, setup and hold are repaired on the extracted route, and flow/reroute.tcl then routes the
# repaired placement again from global routing. The margins cover the difference between the two routes of
# a net: on r12's extracted route the repair without margins reached +0.6 ps of setup and +0.002 ps of hold
# on its own estimate.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
proc report_slack {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "route repair: %s worst setup slack %.1f ps, hold slack %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_slack
set block [ord::get_db_block]

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
report_slack
# Only new and resized cells are legalized, so that the other cells keep the places that the repair timed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "route repair: $changed cells new, resized or moved"
write_db $::env(RESULTS_DIR)/5_2_repaired.odb
