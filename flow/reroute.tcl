source $::env(SCRIPTS_DIR)/load.tcl

# The repaired placement is routed again from global routing, as the first route was. Routing only the nets
# of changed cells kept the other wires, but each of three such routes on r12 stopped with DRT-1231 at a pin
# of a net that it had not touched, and each still took the whole die's first iterations (38 and 48 minutes).
load_design 5_2_repaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
puts "reroute: wires of $nets nets removed"

# the global route's layer adjustments and grid check, as in the first route
source $::env(ILF_FLOW)/pre_global_route.tcl
if {![env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  error "reroute: GLOBAL_ROUTE_ARGS is not set"
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  error "reroute: nets left unrouted"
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
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "reroute: %s worst setup slack %.1f ps, hold slack %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
