# core from the synthesized area, macros included, at the planned utilization and 1.5:1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  }
}
set core_area [expr {$area / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
set height [expr {sqrt($core_area / 1.5)}]
set width [expr {1.5 * $height}]

# sram rows routed cleanly with their top edges 0.8 um above a multiple of 6.9 um; rows
# start on multiples of 2.72 um, so pick the bottom margin and the row count that bring
# both sram rows within about a micron of the core edges with a narrow margin (units of 10 nm)
set row 272
set grid 690
set offset 80
set macro [expr {round($macro_height * 100)}]
set rows [expr {round($height / 2.72)}]
set best ""
for {set margin 4} {$margin <= 40} {incr margin} {
  set bottom [expr {$margin * $row}]
  set south_gap [expr {($offset - $macro - $bottom) % $grid}]
  for {set count [expr {$rows - 15}]} {$count <= $rows + 15} {incr count} {
    set north_gap [expr {(($margin + $count) * $row - $offset) % $grid}]
    set cost [expr {$south_gap + $north_gap + 100 * $margin + abs($count - $rows)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $margin $count]
    }
  }
}
lassign $best - margin rows
set bottom [expr {$margin * 2.72}]
set height [expr {$rows * 2.72}]
set site 0.46
set left [expr {$site * 22}]
set width [expr {$site * round($width / $site)}]

set die_width [expr {$width + 2 * $left}]
set die_height [expr {$height + 2 * $bottom}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
puts [format "outline: %.0f um2 of cells and macros, core %.2f x %.2f um at %s%%" $area $width $height $::env(FLOORPLAN_UTILIZATION)]
