source $::env(OBJECTS_DIR)/floorplan.tcl

foreach macro $::floorplan(macros) {
  lassign $macro name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ORFS sources this file inside a procedure
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a placement blockage over the area, and no rows in it
proc clear_rows {area} {
  global block dbu
  lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set west [expr {($x0 - [$box xMin]) / $site_width}]
    set east [expr {([$box xMax] - $x1) / $site_width}]
    if {$west > 0} {
      odb::dbRow_create $block [$row getName]_west $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $west $site_width
    }
    if {$east > 0} {
      odb::dbRow_create $block [$row getName]_east $site [expr {[$box xMax] - $east * $site_width}] [$box yMin] [$row getOrient] HORIZONTAL $east $site_width
    }
    odb::dbRow_destroy $row
  }
}

# monitor keep-out: no cells and no shapes from M1 to M7
clear_rows $::floorplan(keepout)
lassign [lmap value $::floorplan(keepout) {expr {round($value * $dbu)}}] x0 y0 x1 y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

foreach area $::floorplan(row_cuts) {
  clear_rows $area
}
