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

# Slew, capacitance, setup and hold are repaired on extracted parasitics. On the global route of the flow at
# this commit (no padding in detailed placement, -96.6 ps at SS, 301 endpoints), the setup repair closed setup
# with 43 new cells and 197 resized in four minutes, so only a few hundred nets are routed again.
proc report_slack {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "route repair: %s worst setup slack %.1f ps, hold slack %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_slack
set block [ord::get_db_block]

# cells and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# Nets of new, resized or moved cells, and nets whose pins changed, lose their wires, so detailed routing
# takes them again. The router keeps every other wire.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
if {![dict size $touched]} {
  puts "route repair: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_2_detail_route.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "route repair: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb

# the result as sign-off will time it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_slack
