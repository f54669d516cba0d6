source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set mode $::env(ILF_MODE)
set failures {}

# every name in the mode's SDC must match something, pattern by pattern
set unmatched {}
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $finders {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    global unmatched
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter}} {
        lappend flags $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [ci_COMMAND -quiet {*}$flags $pattern]]} {
        lappend unmatched "COMMAND $pattern"
      }
    }
    ci_COMMAND {*}$args
  }]
}
read_sdc $::env(ILF_ROOT)/constraints/ilf_$mode.sdc
foreach command $finders {
  rename $command {}
  rename ci_$command $command
}
foreach name $unmatched {
  lappend failures "$mode: $name matches nothing"
}

# Every endpoint timed. check_setup also lists a synchronizer's first stage, which only the set_max_delay
# from its asynchronous port times, so an endpoint with a bounded path counts as constrained. In shift,
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so every gated register
# would read as unclocked; signoff times them, and this check stays with func.
if {$mode eq "func"} {
  set listing $::env(OBJECTS_DIR)/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $listing
  set file [open $listing]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\S} $line]} {
      set heading $line
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![string match *unconstrained* $heading] || $pin eq "" || ![llength [find_timing_paths -to $pin]]} {
        lappend failures "$mode: $heading $name"
      }
    }
  }
  close $file
}

# every supply pin on its net, and both grids whole
if {$mode eq "func"} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
      lappend failures "$net grid has unconnected shapes or instances (listed above)"
    }
  }
}

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI PASS: $mode constraints and supplies"
