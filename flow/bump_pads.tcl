source $::env(OBJECTS_DIR)/floorplan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set half [expr {round($::floorplan(pad_size) / 2 * $dbu)}]

# Wide M9 keeps 1 um from the other net. A strap is at least 2 um long, so a shorter M9 or M3 to M8 shape of
# the grid is a stack's, and a stack's vias and landing patches share its centre to within 0.1 um. A strap
# piece that a pad leaves is kept from 0.5 um long, where it holds the stacks of two rails or more.
set clearance [expr {round(1.0 * $dbu)}]
set piece [expr {round(2.0 * $dbu)}]
set shortest [expr {round(0.5 * $dbu)}]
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
      # A piece too short to keep is cut with its stacks: a stack left without its strap keeps V8 plates 80 nm
      # tall and 55 nm apart on M9 (M9.S.5).
      set from [$box yMin]
      foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low - $from >= $shortest} {
          odb::dbSBox_create $swire $m9 [$box xMin] $from [$box xMax] $low STRIPE
        } elseif {$low > $from} {
          lappend cuts [list [$box xMin] $from [$box xMax] $low]
        }
        set from [expr {max($from, $high)}]
      }
      if {[$box yMax] - $from >= $shortest} {
        odb::dbSBox_create $swire $m9 [$box xMin] $from [$box xMax] [$box yMax] STRIPE
      } elseif {[$box yMax] > $from} {
        lappend cuts [list [$box xMin] $from [$box xMax] [$box yMax]]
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

# Rows beside a pad lose the other net's stacks along with its strap, and would be fed only from the next
# strap out, 10 um or more away. They get stacks of their own instead, every 3.5 um or so across the pad,
# which end on M8 and reach the net's M8 strap beside the rail. Each copies a whole stack of the net.
set reach [expr {$half + $clearance}]
set column_space [expr {round(1.0 * $dbu)}]
set stack_pitch [expr {round(3.5 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # template: the shapes of one stack from the rail to its M8 landing, as offsets from its centre
  set template {}
  unset -nocomplain strap_height
  set rails {}
  set m8_straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      } elseif {$layer eq "M8" && [$box xMax] - [$box xMin] > $piece} {
        lappend m8_straps [expr {([$box yMin] + [$box yMax]) / 2}]
        set strap_height [expr {[$box yMax] - [$box yMin]}]
      }
    }
  }
  # shapes by place, so that a stack's parts are found together
  set bucket [expr {2 * $near}]
  set by_place [dict create]
  set bottoms {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend by_place "[expr {$x / $bucket}],[expr {$y / $bucket}]" $box
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lappend bottoms [list $x $y]
        }
      }
    }
  }
  foreach bottom $bottoms {
    lassign $bottom centre_x centre_y
    set shapes {}
    set reaches_m9 0
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key "[expr {$centre_x / $bucket + $i}],[expr {$centre_y / $bucket + $j}]"
        if {![dict exists $by_place $key]} {
          continue
        }
        foreach shape [dict get $by_place $key] {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {abs($x - $centre_x) > $near || abs($y - $centre_y) > $near} {
            continue
          }
          if {[$shape isVia]} {
            set shape_via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
            if {[[$shape_via getTopLayer] getName] eq "M9"} {
              set reaches_m9 1
            } else {
              lappend shapes [list via $shape_via [expr {$x - $centre_x}] [expr {$y - $centre_y}]]
            }
          } elseif {[[$shape getTechLayer] getName] ni {M1 M2 M9}
                    && max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < $piece} {
            lappend shapes [list wire [$shape getTechLayer] [expr {[$shape xMin] - $centre_x}] \
              [expr {[$shape yMin] - $centre_y}] [expr {[$shape xMax] - $centre_x}] [expr {[$shape yMax] - $centre_y}] \
              [$shape getWireShapeType]]
          }
        }
      }
    }
    set layers [lsort -unique [lmap shape $shapes {expr {[lindex $shape 0] eq "via" ? [[[lindex $shape 1] getBottomLayer] getName] : "-"}}]]
    if {$reaches_m9 && [llength [lsearch -all -inline -regexp $layers {^M[2-7]$}]] == 6} {
      set template $shapes
      break
    }
  }
  if {![llength $template]} {
    utl::error FLW 9102 "bump pad: no whole $net_name stack to copy"
  }
  # The copy stops at M7, and its V7 stands on the net's M8 strap beside the rail with an M7 patch from the stack
  # to it. An M8 patch from the rail to the strap stood 55 nm from the other net's strap (M8.S.5).
  set top_via ""
  set m7_patch {}
  set lower {}
  foreach shape $template {
    if {[lindex $shape 0] eq "via" && [[[lindex $shape 1] getBottomLayer] getName] eq "M7"} {
      set top_via $shape
    } elseif {[lindex $shape 0] eq "wire" && [[lindex $shape 1] getName] eq "M8"} {
      continue
    } else {
      if {[lindex $shape 0] eq "wire" && [[lindex $shape 1] getName] eq "M7"} {
        set m7_patch [lrange $shape 2 5]
      }
      lappend lower $shape
    }
  }
  if {$top_via eq ""} {
    utl::error FLW 9103 "bump pad: the $net_name stack to copy has no V7"
  }
  lassign $top_via _ v7 v7_dx v7_dy

  # the patch covers every M7 shape of the copied stack: its M7 wires and the M7 plates of V6 and V7
  foreach shape $template {
    if {[lindex $shape 0] ne "via"} {
      continue
    }
    lassign $shape _ via dx dy
    foreach via_box [$via getBoxes] {
      set layer [$via_box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M7"} {
        set box [list [expr {$dx + [$via_box xMin]}] [expr {$dy + [$via_box yMin]}] \
          [expr {$dx + [$via_box xMax]}] [expr {$dy + [$via_box yMax]}]]
        if {![llength $m7_patch]} {
          set m7_patch $box
        } else {
          set m7_patch [list [expr {min([lindex $m7_patch 0], [lindex $box 0])}] [expr {min([lindex $m7_patch 1], [lindex $box 1])}] \
            [expr {max([lindex $m7_patch 2], [lindex $box 2])}] [expr {max([lindex $m7_patch 3], [lindex $box 3])}]]
        }
      }
    }
  }
  if {![info exists strap_height]} {
    utl::error FLW 9104 "bump pad: no $net_name M8 strap"
  }
  set v7_m7 {}
  set v7_m8_height 0
  foreach via_box [$v7 getBoxes] {
    set layer [$via_box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
      set v7_m7 [list [$via_box yMin] [$via_box yMax]]
    } elseif {$layer ne "NULL" && [$layer getName] eq "M8"} {
      set v7_m8_height [expr {[$via_box yMax] - [$via_box yMin]}]
    }
  }

  # stack columns already there, of either net
  set columns {}
  foreach any_net {VDD VSS} {
    foreach wire [[$block findNet $any_net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {[[$via getBottomLayer] getName] eq "M2"} {
            lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
    }
  }

  set added 0
  foreach bump $::floorplan(bumps) {
    lassign $bump owner bump_x bump_y
    if {$owner eq $net_name} {
      continue
    }
    set bump_x [expr {round($bump_x * $dbu)}]
    set bump_y [expr {round($bump_y * $dbu)}]
    set taken {}
    foreach column $columns {
      lassign $column x y
      if {abs($y - $bump_y) <= $reach && abs($x - $bump_x) <= $reach + $column_space} {
        lappend taken $x
      }
    }
    set places {}
    for {set x [expr {$bump_x - $reach + $column_space}]} {$x <= $bump_x + $reach - $column_space} {incr x [expr {$dbu / 4}]} {
      if {[llength $places] && $x - [lindex $places end] < $stack_pitch} {
        continue
      }
      set clear 1
      foreach used $taken {
        if {abs($used - $x) < $column_space} {
          set clear 0
        }
      }
      if {$clear} {
        lappend places $x
      }
    }
    foreach rail $rails {
      lassign $rail y x0 x1
      if {abs($y - $bump_y) > $reach} {
        continue
      }
      set strap_y ""
      foreach m8_y $m8_straps {
        if {abs($m8_y - $y) < $dbu / 4} {
          set strap_y $m8_y
        }
      }
      if {$strap_y eq ""} {
        continue
      }
      foreach x $places {
        if {$x - $x0 < $column_space || $x1 - $x < $column_space} {
          continue
        }
        foreach shape $lower {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape _ via dx dy
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
          } else {
            lassign $shape _ layer dx0 dy0 dx1 dy1 type
            odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] $type
          }
        }
        lassign $m7_patch dx0 dy0 dx1 dy1
        lassign $v7_m7 via_y0 via_y1
        odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x + $dx0}] [expr {min($y + $dy0, $strap_y + $via_y0)}] \
          [expr {$x + $dx1}] [expr {max($y + $dy1, $strap_y + $via_y1)}] STRIPE
        odb::dbSBox_create $swire $v7 [expr {$x + $v7_dx}] $strap_y STRIPE
        incr added
      }
    }
  }
  if {$v7_m8_height > $strap_height} {
    utl::error FLW 9105 "bump pad: the $net_name V7 is taller on M8 than the strap"
  }
  puts "bump pad: $added $net_name stacks to M8 beside the other net's pads"
}

# M9 is at most 2 um wide, so a pad is drawn as the net's straps through it plus slots in the gaps, 1 um from
# other M9. A slot is as wide as the straps where the gap allows, and narrower where a gap between straps would
# leave a strip of the pad bare, down to 1 um with fewer cuts in its vias. The supply pin keeps the whole bump
# footprint.
set slot_width [expr {round(2.0 * $dbu)}]
set narrowest [expr {round(1.0 * $dbu)}]
set slot_space [expr {round(1.0 * $dbu)}]
set ::narrow_vias [dict create]

# the net's M8 to M9 via with only as many cut columns as a slot of this width holds
proc slot_via {strap_via width} {
  if {![$strap_via hasParams]} {
    utl::error FLW 9107 "bump pad: the via [$strap_via getName] has no cut rule to narrow"
  }
  set params [$strap_via getViaParams]
  set cut [$params getXCutSize]
  set space [$params getXCutSpacing]
  set enclosure [$params getXTopEnclosure]
  set columns [expr {min([$params getNumCutCols], ($width - 2 * $enclosure - $cut) / ($cut + $space) + 1)}]
  if {$columns < 1} {
    utl::error FLW 9106 "bump pad: a slot of $width dbu holds no cut"
  }
  if {$columns == [$params getNumCutCols]} {
    return $strap_via
  }
  set name "[$strap_via getName]_slot_$columns"
  if {![dict exists $::narrow_vias $name]} {
    set block [ord::get_db_block]
    set via [odb::dbVia_create $block $name]
    $params setNumCutCols $columns
    $via setViaParams $params
    dict set ::narrow_vias $name $via
  }
  return [dict get $::narrow_vias $name]
}
foreach bump $::floorplan(bumps) {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set x0 [expr {round($x * $dbu) - $half}]
  set y0 [expr {round($y * $dbu) - $half}]
  set x1 [expr {round($x * $dbu) + $half}]
  set y1 [expr {round($y * $dbu) + $half}]
  set swire [lindex [$net getSWires] 0]

  # the net's straps through the pad, and its M8 straps under it with the vias that join them
  set taken {}
  set m8_rows {}
  set strap_via ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      # stack landings are left out: only straps, and the vias where a whole M9 strap crosses M8
      if {[$box isVia]} {
        set via [$box getBlockVia]
        # the via of a whole strap crossing, with the most cuts, rather than a rail stack's top via
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"
            && [$box xMax] - [$box xMin] >= $slot_width && [$via hasParams]
            && ($strap_via eq "" || [[$via getViaParams] getNumCutCols] > [[$strap_via getViaParams] getNumCutCols])} {
          set strap_via $via
        }
      } elseif {[[$box getTechLayer] getName] eq "M9" && [$box yMax] - [$box yMin] > $piece} {
        lappend taken [list [$box xMin] [$box xMax]]
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box xMax] - [$box xMin] > $piece} {
        lappend m8_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  if {$strap_via eq ""} {
    utl::error FLW 9101 "bump pad: no M8 to M9 via under the $net_name pad at ($x, $y)"
  }

  # A slot's vias stay inside the pad: a via plate past the pad's edge leaves a 15 nm M9 step (M9.L.1).
  set plate 0
  foreach via_box [$strap_via getBoxes] {
    if {[[$via_box getTechLayer] getName] eq "M9"} {
      set plate [expr {max($plate, [$via_box yMax])}]
    }
  }

  # slots fill each gap, centred in it
  set from $x0
  set gaps {}
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    lappend gaps [list $from [expr {$low - $slot_space}]]
    set from [expr {max($from, $high + $slot_space)}]
  }
  lappend gaps [list $from $x1]
  set slots 0
  foreach gap $gaps {
    lassign $gap low high
    set count [expr {($high - $low + $slot_space) / ($narrowest + $slot_space)}]
    if {$count < 1} {
      continue
    }
    set width [expr {min($slot_width, ($high - $low - ($count - 1) * $slot_space) / $count / 2 * 2)}]
    set count [expr {min($count, ($high - $low + $slot_space) / ($width + $slot_space))}]
    set via [slot_via $strap_via $width]
    set via_half 0
    foreach via_box [$via getBoxes] {
      if {[[$via_box getTechLayer] getName] eq "M9"} {
        set via_half [expr {max($via_half, [$via_box xMax])}]
      }
    }
    set left [expr {$low + ($high - $low - $count * $width - ($count - 1) * $slot_space) / 2}]
    for {set k 0} {$k < $count} {incr k} {
      # A slot is joined to each of the net's M8 straps that runs under its whole via.
      set slot_x [expr {$left + $k * ($width + $slot_space)}]
      set via_x [expr {$slot_x + $width / 2}]
      set joins {}
      foreach row $m8_rows {
        lassign $row row_y row_x0 row_x1
        if {$row_x0 <= $via_x - $via_half && $row_x1 >= $via_x + $via_half
            && $row_y - $plate >= $y0 && $row_y + $plate <= $y1} {
          lappend joins $row_y
        }
      }
      odb::dbSBox_create $swire $m9 $slot_x $y0 [expr {$slot_x + $width}] $y1 STRIPE
      foreach row_y [lsort -unique -integer $joins] {
        odb::dbSBox_create $swire $via $via_x $row_y STRIPE
      }
      incr slots
    }
  }

  # The bump lands on the whole pad, so the net's M9 is opened 1 um across the pad's centre, where the pin
  # alone stands for the landing. The pieces stay joined through the M8 rows under the pad.
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  set opening [expr {round(0.5 * $dbu)}]
  set crossing {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x
          && [$box yMin] < $centre_y + $opening && [$box yMax] > $centre_y - $opening} {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {[[$via getTopLayer] getName] eq "M9"} {
            lappend crossing [list $wire $box]
          }
        } elseif {[[$box getTechLayer] getName] eq "M9"} {
          lappend crossing [list $wire $box]
        }
      }
    }
  }
  # A via on a cut wire goes where it reaches into the opening, though its plate may stop short of the centre:
  # left there, the plate stands 15 to 65 nm from the cut end of its wire (M9.S.1 and M9.S.5).
  set spans [lmap item $crossing {
    lassign $item wire box
    if {[$box isVia]} continue
    list [$box xMin] [$box xMax]
  }]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box yMin] >= $centre_y + $opening || [$box yMax] <= $centre_y - $opening
          || ([$box xMin] <= $centre_x && [$box xMax] >= $centre_x)} {
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[[$via getTopLayer] getName] ne "M9"} {
        continue
      }
      set via_x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach span $spans {
        lassign $span span_x0 span_x1
        if {$via_x > $span_x0 && $via_x < $span_x1} {
          lappend crossing [list $wire $box]
          break
        }
      }
    }
  }
  foreach item $crossing {
    lassign $item wire box
    if {![$box isVia]} {
      odb::dbSBox_create $wire $m9 [$box xMin] [$box yMin] [$box xMax] [expr {$centre_y - $opening}] STRIPE
      odb::dbSBox_create $wire $m9 [$box xMin] [expr {$centre_y + $opening}] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbSBox_destroy $box
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  puts "bump pad: $net_name at ($x, $y) um, [llength $taken] straps and $slots slots"
}

source $::env(ILF_FLOW)/macro_feed.tcl
