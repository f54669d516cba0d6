set insertion_limit 300.0
set skew_limit 30.0
set clock clk
set results $::env(RESULTS_DIR)

proc cannot_run {message} {
  puts "clock tree: cannot run: $message"
  exit 2
}

# the final database by default; an earlier stage with ILF_STAGE, on placement parasitics
set stage 6_final
if {[info exists ::env(ILF_STAGE)]} {
  set stage $::env(ILF_STAGE)
}
set names [list $stage.odb $stage.sdc]
if {$stage eq "6_final"} {
  lappend names $stage.spef
}
foreach name $names {
  if {![file exists $results/$name]} {
    cannot_run "$results/$name not found"
  }
}

# the slow corner alone, so every arrival below is an SS arrival
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
if {$stage eq "6_final"} {
  read_spef $results/$stage.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Latency of the rising edge at each register and SRAM clock pin, midway between early and late so that the
# derates cancel.
set latencies {}
foreach pin [all_registers -clock_pins -clock $clock] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    continue
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  lappend latencies [list [expr {($late + $early) / 2.0}] [get_full_name $pin] [$master isBlock]]
}
if {[llength $latencies] < 2} {
  cannot_run "[llength $latencies] clock pins of $clock with an arrival"
}

# The SRAM clock pins are planned early by useful skew, so skew is measured over the flip-flops and the
# SRAMs' offset is reported beside it.
set sorted [lsort -real -index 0 $latencies]
set flops [lsearch -all -inline -index 2 $sorted 0]
set macros [lsearch -all -inline -index 2 $sorted 1]
if {[llength $flops] < 2} {
  cannot_run "[llength $flops] flip-flop clock pins of $clock with an arrival"
}
lassign [lindex $flops 0] earliest earliest_pin
lassign [lindex $flops end] flop_latest latest_pin
lassign [lindex $sorted end] latest
set skew [expr {$flop_latest - $earliest}]
puts [format "clock tree: %d clock pins of %s, %d of them SRAMs" [llength $sorted] $clock [llength $macros]]
puts [format "clock tree: earliest flip-flop %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock tree: latest flip-flop %.1f ps at %s" $flop_latest $latest_pin]
if {[llength $macros]} {
  puts [format "clock tree: SRAM clock pins from %.1f to %.1f ps" [lindex $macros 0 0] [lindex $macros end 0]]
}

set failures 0
foreach {figure value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  puts [format "clock tree: %s: %s %.1f ps at SS (at most %.0f)" $verdict $figure $value $limit]
  if {$value > $limit} {
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
