# feed points: pdngen pins each met5 strap along its length and at its ends; keep the
# west and east ends, where the chip's straps continue
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] <= [$box getDY]} {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach end $ends {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$end
    $bpin setPlacementStatus FIRM
  }
}
