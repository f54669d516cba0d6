set insertion_limit 300.0
set skew_limit 30.0
set clock clk
set results $::env(RESULTS_DIR)

proc cannot_run {message} {
  puts "clock tree: cannot run: $message"
  exit 2
}

foreach name {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $results/$name]} {
    cannot_run "$results/$name not found"
  }
}

# the slow corner alone, so every arrival below is an SS arrival
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef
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

set sorted [lsort -real -index 0 $latencies]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
set macros [lsearch -all -inline -index 2 $sorted 1]
puts [format "clock tree: %d clock pins of %s, %d of them SRAMs" [llength $sorted] $clock [llength $macros]]
puts [format "clock tree: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "clock tree: latest %.1f ps at %s" $latest $latest_pin]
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
