source $::env(OBJECTS_DIR)/floorplan.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M9 straps in VDD and VSS pairs at the centres that the floorplan gives, one pair in every macro channel.
# The offset puts the first strap's centre 1.5 um west of the pair's.
set core_left [lindex $::env(CORE_AREA) 0]
foreach centre $::floorplan(straps) {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -number_of_straps 1 \
    -offset [expr {$centre - $core_left - 1.5}]
}

# Each M8 strap runs between two rails, narrow enough that the stacks on both rails keep their spacing.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.135

# Rails reach M9 through two-cut stacks, so nothing on M3 to M7 but the stacks themselves.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core's M8 runs over the macros too. flow/macro_feed.tcl, sourced after the pads are drawn, ties each
# macro's M4 supply pins to it by stacks, so the macros need no grid of their own.
