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
# Only new and resized cells are legalized, so that routed cells keep their places and their pins' access.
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

# Nets of new, resized or moved cells, and nets whose pins changed, lose their wires, so detailed routing
# takes them again. The router keeps every other wire.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A cell beside a new, resized or moved cell can lose the access points that its routed pins used, and the
# router then stops with DRT-1231 on a net that was not touched (r12: the SE pin of a flop in u_sao_window).
# The nets of every cell within 0.5 um of a changed cell, in its row or the rows above and below, are routed
# again too (r12: SI pins of flops lost their access in the router's third iteration with the same row only).
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$dbu / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket [expr {$dbu * 5}]
set grid [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $row_height}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $row_height}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend grid "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set bx [expr {[$box xMin] / $bucket}]} {!$near && $bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {!$near && $by <= [$box yMax] / $bucket} {incr by} {
      if {![dict exists $grid "$bx,$by"]} {
        continue
      }
      foreach area [dict get $grid "$bx,$by"] {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set near 1
          break
        }
      }
    }
  }
  if {!$near} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "route repair: [llength $changed] cells changed, [expr {$neighbours - [llength $changed]}] more beside them"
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
# Should pins still lose their access (DRT-1231), their cells' nets lose their wires and the router runs
# again, at most five times. The error's own text may be the message id alone, so the pins are read from the
# part of the log that this attempt wrote.
set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  set log_start [expr {[file exists $log_path] ? [file size $log_path] : 0}]
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    break
  }
  set text $message
  if {[file exists $log_path]} {
    set log [open $log_path]
    seek $log $log_start
    append text "\n" [read $log]
    close $log
  }
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
  if {$attempt >= 5 || ![llength $pins]} {
    error $message
  }
  foreach pin_name $pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route repair: no cell for $pin_name after: $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "route repair: attempt $attempt stopped at [llength $pins] pins ([join $pins {, }]); their cells' nets are routed again"
}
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
