source $::env(OBJECTS_DIR)/floorplan.tcl

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# inputs and the original port west, results east, ring and scan south
lassign $::floorplan(pins_west) low high
set_io_pin_constraint -region left:$low-$high -pin_names [port_names {clk rst_n rec_* side_* org_*}]

lassign $::floorplan(pins_east) low high
set_io_pin_constraint -region right:$low-$high -pin_names [port_names {dbk_* sao_*}]

lassign $::floorplan(pins_south) low high
set_io_pin_constraint -region bottom:$low-$high -pin_names [port_names {ring_* scan_*}]
