source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ILF_STAGE)
load_design $stage.odb $::env(ILF_STAGE_SDC)
set_propagated_clock [all_clocks]

# parasitics as far as the stage has wires
if {[regexp {^[34]_} $stage]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[grt::have_detailed_route [ord::get_db_block]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/report_$stage.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -global_routing
}

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "stage report: %s %s setup wns %.1f ps tns %.1f ns hold wns %.1f ps tns %.1f ns" $stage $corner \
    [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {min(0, [sta::worst_slack_scene $scene min]) * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}

set counts [dict create instances 0 hold_buffers 0 clock_buffers 0 fill 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr counts instances
  if {[string match hold* $name]} {
    dict incr counts hold_buffers
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    dict incr counts clock_buffers
  }
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    dict incr counts fill
  }
}
puts "stage report: $stage [join $counts]"
report_clock_skew -setup

# failing setup endpoints by unit
set units [dict create]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells * -filter "ref_name=~fake*"] -filter "direction==input"]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  set unit [lindex [split [get_full_name $pin] /] 0]
  dict incr units "$unit count"
  if {![dict exists $units "$unit worst"] || $slack < [dict get $units "$unit worst"]} {
    dict set units "$unit worst" $slack
  }
}
foreach key [lsort [dict keys $units "* count"]] {
  set unit [lindex $key 0]
  puts [format "stage report: %s setup endpoints failing in %s: %d, worst %.1f ps" $stage $unit \
    [dict get $units $key] [dict get $units "$unit worst"]]
}
report_checks -path_delay max -group_path_count 8 -format end
