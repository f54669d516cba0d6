# The platform estimates clock wires at 51 ohm/um, three times M5. The tree is sized against M5.
set_wire_rc -clock -layer M5

# port behind a clock net through buffers and inverters, empty behind a clock gate
proc ungated_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# SRAM clock pins leave the clock net while the tree is built, so the builder makes no macro tree of its own
# that clocks them ahead of the flops. post_cts.tcl hangs them on register leaves.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set port [ungated_clock_port $net]
    if {$port in $clock_ports} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
      $iterm disconnect
    }
  }
}
puts "pre cts: [llength $::sram_clock_pins] SRAM clock pins disconnected"
