# Macro supply feed: each M4 supply pin of a macro is tied to the nearest M8 strap of its net by columns of
# single-cut stacks (V4 to V7), spread along the pin and centred on it. The core's M8 runs whole over the macros,
# so nothing but these stacks stands on M5 to M7 there.
#
# A column is VIA45, VIA56, VIA67 and VIA78 with landing patches sized for the minimum areas of M5 to M7. It stands
# on the M6 track nearest the pin's centre, and its M6 patch is one track wide (0.032 um, the first width of
# M6's width table), so that each column takes one M6 track and keeps the layer's narrow spacing. Where the
# strap does not cover the pin, V7 moves onto the strap and the M7 patch runs from the pin to it.
# VSS columns stand half a column pitch from VDD's, so the vertical M5 and M7 patches of the two nets never
# share a track.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set column_pitch [um 0.192]
set net_offset [dict create VDD 0 VSS [um 0.096]]
# columns a pin: the 256x128 macros have twice the pins of the others for the same width
set columns_by_master [dict create fakeram_256x128 4 fakeram_256x64 12 fakeram7_128x64 12 fakeregfile_128x64 12]

set vias {}
foreach name {VIA45 VIA56 VIA67 VIA78} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    utl::error FLW 9110 "macro feed: no via $name in the technology"
  }
  lappend vias $via
}
lassign $vias via45 via56 via67 via78
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# half sizes of the landing patches: M5 0.024 x 0.084, M6 0.070 x 0.032 (0.00224 um2, over M6's minimum area of
# 0.0021875), M7 0.032 wide and at least 0.070 long
set m5_half [list [um 0.012] [um 0.042]]
set m6_half [list [um 0.035] [um 0.016]]
set m7_half_width [um 0.016]
set m7_half_length [um 0.035]
# V7 lands inside a strap when its M8 enclosure (0.040 high) stays within the strap
set v8_enclosure_half [um 0.020]
# VIA45's M4 enclosure must stay within the pin when the column moves to an M6 track
set v4_enclosure_half 0
foreach box [$via45 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M4"} {
    set v4_enclosure_half [expr {max($v4_enclosure_half, max(-[$box yMin], [$box yMax]))}]
  }
}

# M6 tracks, sorted
set m6_tracks [lsort -integer -unique [[$block findTrackGrid $m6] getGridY]]
proc nearest_track {tracks y} {
  set lo 0
  set hi [expr {[llength $tracks] - 1}]
  while {$hi - $lo > 1} {
    set mid [expr {($lo + $hi) / 2}]
    if {[lindex $tracks $mid] <= $y} {
      set lo $mid
    } else {
      set hi $mid
    }
  }
  set a [lindex $tracks $lo]
  set b [lindex $tracks $hi]
  return [expr {abs($a - $y) <= abs($b - $y) ? $a : $b}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # the net's M8 straps, long horizontal shapes
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMax] - [$box xMin] > [um 2.0]} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]

  set stacks 0
  set jogs 0
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {![dict exists $columns_by_master [$master getName]]} {
      utl::error FLW 9111 "macro feed: no column count for [$master getName]"
    }
    set count [dict get $columns_by_master [$master getName]]
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      utl::error FLW 9112 "macro feed: [$inst getName] has no $net_name pin"
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
      utl::error FLW 9116 "macro feed: [$inst getName] is $orientation, not R0 or MY"
    }
    set bbox [$inst getBBox]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        if {$orientation eq "R0"} {
          set pin_x0 [expr {[$bbox xMin] + [$geometry xMin]}]
          set pin_x1 [expr {[$bbox xMin] + [$geometry xMax]}]
        } else {
          set pin_x0 [expr {[$bbox xMax] - [$geometry xMax]}]
          set pin_x1 [expr {[$bbox xMax] - [$geometry xMin]}]
        }
        set centre_x [expr {($pin_x0 + $pin_x1) / 2}]
        set centre_y [expr {[$bbox yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
        set pin_y0 [expr {[$bbox yMin] + [$geometry yMin]}]
        set pin_y1 [expr {[$bbox yMin] + [$geometry yMax]}]
        set track_y [nearest_track $m6_tracks $centre_y]
        if {$track_y - $v4_enclosure_half < $pin_y0 || $track_y + $v4_enclosure_half > $pin_y1} {
          utl::error FLW 9117 "macro feed: the M6 track nearest the $net_name pin of [$inst getName] leaves VIA45 off the pin"
        }
        incr pins
        for {set k 0} {$k < $count} {incr k} {
          set x [expr {$centre_x + round(($k - ($count - 1) / 2.0) * $column_pitch) + [dict get $net_offset $net_name]}]
          if {$x - [um 0.03] < $pin_x0 || $x + [um 0.03] > $pin_x1} {
            utl::error FLW 9113 "macro feed: a column falls off the $net_name pin of [$inst getName]"
          }
          # nearest strap of the net over the column
          set best ""
          foreach strap $straps {
            lassign $strap y0 y1 x0 x1
            if {$x < $x0 + [um 0.1] || $x > $x1 - [um 0.1]} {
              continue
            }
            set strap_y [expr {($y0 + $y1) / 2}]
            if {$best eq "" || abs($strap_y - $centre_y) < abs([lindex $best 0] - $centre_y)} {
              set best [list $strap_y $y0 $y1]
            }
          }
          if {$best eq ""} {
            utl::error FLW 9114 "macro feed: no $net_name M8 strap over [$inst getName]"
          }
          lassign $best strap_y y0 y1
          if {abs($strap_y - $centre_y) > [um 0.35]} {
            utl::error FLW 9115 "macro feed: the nearest $net_name strap is [expr {abs($strap_y - $centre_y) / double($dbu)}] um from a pin of [$inst getName]"
          }
          odb::dbSBox_create $swire $via45 $x $track_y STRIPE
          lassign $m5_half half_x half_y
          odb::dbSBox_create $swire $m5 [expr {$x - $half_x}] [expr {$track_y - $half_y}] \
            [expr {$x + $half_x}] [expr {$track_y + $half_y}] STRIPE
          odb::dbSBox_create $swire $via56 $x $track_y STRIPE
          lassign $m6_half half_x half_y
          odb::dbSBox_create $swire $m6 [expr {$x - $half_x}] [expr {$track_y - $half_y}] \
            [expr {$x + $half_x}] [expr {$track_y + $half_y}] STRIPE
          odb::dbSBox_create $swire $via67 $x $track_y STRIPE
          if {$track_y - $v8_enclosure_half >= $y0 && $track_y + $v8_enclosure_half <= $y1} {
            set via_y $track_y
          } else {
            set via_y $strap_y
            incr jogs
          }
          odb::dbSBox_create $swire $m7 [expr {$x - $m7_half_width}] [expr {min($track_y, $via_y) - $m7_half_length}] \
            [expr {$x + $m7_half_width}] [expr {max($track_y, $via_y) + $m7_half_length}] STRIPE
          odb::dbSBox_create $swire $via78 $x $via_y STRIPE
          incr stacks
        }
      }
    }
  }
  puts "macro feed: $stacks $net_name stacks on $pins pins, $jogs with V7 moved onto the strap"
}
