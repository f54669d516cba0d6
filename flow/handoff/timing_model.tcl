set corner $::env(ILF_CORNER)
set out $::env(ILF_HANDOFF)

set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $out/ilf_$corner.spef

# write_timing_model sets the port delays aside, so they stay on the ideal clock edge and the search for the
# mean arrival is skipped (no ::clock_tree_built).
read_sdc $::env(ILF_ROOT)/flow/handoff/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ilf_func_$corner -cell_name ilf $out/ilf_func_$corner.lib

# Clock arrivals at the registers, for the chip's latency at the ports: midway between early and late, so that
# the derates cancel, as in the project's clock-tree check.
set report [open $out/clock_arrivals_$corner.txt w]
foreach clock [all_clocks] {
  foreach kind {flops macros} {
    set values {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
      if {$macro != ($kind eq "macros")} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late ne "" && $early ne "" && $late < 1e6} {
        lappend values [expr {($late + $early) / 2.0}]
      }
    }
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $report [format "%s %s %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $corner [get_name $clock] $kind \
      [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
  }
}
close $report
