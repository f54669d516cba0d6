source $::env(OBJECTS_DIR)/floorplan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set half [expr {round($::floorplan(pad_size) / 2 * $dbu)}]

# Wide M9 keeps 1 um from the other net. A strap piece under 2 um would reach no via, and a stack's
# vias and landing patches share its centre to within 0.1 um.
set clearance [expr {round(1.0 * $dbu)}]
set piece [expr {round(2.0 * $dbu)}]
set near [expr {round(0.1 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pads {}
  foreach bump $::floorplan(bumps) {
    lassign $bump owner x y
    if {$owner ne $net_name} {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      lappend pads [list [expr {$x - $half - $clearance}] [expr {$y - $half - $clearance}] \
        [expr {$x + $half + $clearance}] [expr {$y + $half + $clearance}]]
    }
  }

  # this net's M9 straps stop short of the other net's pads
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set gaps {}
      foreach pad $pads {
        lassign $pad x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend gaps [list $y0 $y1]
          lappend cuts [list [$box xMin] [expr {max([$box yMin], $y0)}] [$box xMax] [expr {min([$box yMax], $y1)}]]
        }
      }
      if {![llength $gaps]} {
        continue
      }
      set from [$box yMin]
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low - $from >= $piece} {
          odb::dbSBox_create $swire $m9 [$box xMin] $from [$box xMax] $low STRIPE
        }
        set from [expr {max($from, $high)}]
      }
      if {[$box yMax] - $from >= $piece} {
        odb::dbSBox_create $swire $m9 [$box xMin] $from [$box xMax] [$box yMax] STRIPE
      }
      odb::dbSBox_destroy $box
    }
  }

  # Stacks that reached the removed pieces go too, vias and landing patches, down to the rails.
  # Stacks that end on M8, as the macros' do, and the M8 straps stay: M8 passes under every pad.
  set stacks {}
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          lappend stacks [list $centre_x $centre_y]
        }
        lappend shapes [list $box $centre_x $centre_y]
      } elseif {[[$box getTechLayer] getName] ni {M1 M2 M9}
                && max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) < $piece} {
        lappend shapes [list $box $centre_x $centre_y]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape box centre_x centre_y
    foreach stack $stacks {
      lassign $stack stack_x stack_y
      if {abs($centre_x - $stack_x) <= $near && abs($centre_y - $stack_y) <= $near} {
        odb::dbSBox_destroy $box
        break
      }
    }
  }
}

# the pads, and the supply pins on them
foreach bump $::floorplan(bumps) {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  puts "bump pad: $net_name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
}
