set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# burst buffer srams: region r = 2 * antenna + parity, half h = low or high words
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
  if {[llength $indices] < 4} {
    utl::error FLW 901 "no region and half in [$inst getName]"
  }
  lassign $indices - region - half
  dict set srams $region $half $inst
}
if {[dict size $srams] != 4} {
  utl::error FLW 902 "expected four sram regions, found [dict size $srams]"
}
set master [[dict get $srams 0 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# two rows facing the band: main antenna north in R0, diversity south mirrored,
# even timeslot pair west and odd pair east, a pair's macros 60 um apart
set pair_space [expr {60 * $dbu}]
set centre_gap [expr {380 * $dbu}]
set span [expr {4 * $width + 2 * $pair_space + $centre_gap}]
set end_strip [expr {([$core dx] - $span) / 2}]
set site [expr {round(0.46 * $dbu)}]
set west_x [expr {[$core xMin] + $end_strip / $site * $site}]
set east_x [expr {$west_x + 2 * $width + $pair_space + $centre_gap}]
if {$end_strip < 30 * $dbu} {
  utl::error FLW 903 "core too narrow for the sram rows"
}

# top edges 0.8 um above a multiple of 6.9 um, as close to the core edges as that allows;
# the sliver left lies inside the halo
set grid [expr {round(6.9 * $dbu)}]
set offset [expr {round(0.8 * $dbu)}]
set north_top [expr {[$core yMax] - ([$core yMax] - $offset) % $grid}]
set south_bottom [expr {[$core yMin] + ($offset - $height - [$core yMin]) % $grid}]

# place, fix and keep cells a halo away
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
dict for {region halves} $srams {
  set antenna [expr {$region / 2}]
  set parity [expr {$region % 2}]
  dict for {half inst} $halves {
    set x [expr {($parity ? $east_x : $west_x) + $half * ($width + $pair_space)}]
    if {$antenna == 0} {
      set orient R0
      set y [expr {$north_top - $height}]
    } else {
      set orient MX
      set y $south_bottom
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# channels between the macros of a pair: only repair buffers may go there
foreach pair_x [list $west_x $east_x] {
  set x1 [expr {$pair_x + $width}]
  set x2 [expr {$x1 + $pair_space}]
  foreach y1 [list $south_bottom [expr {$north_top - $height}]] {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + $height}]]
    $blockage setSoft
  }
}
