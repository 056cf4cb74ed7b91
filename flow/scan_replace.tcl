# every flop becomes its mux-d scan twin (dfrtp_1 to sdfrtp_1, and so on), keeping its name and nets
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} $name -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "$name has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_en
  incr replaced
}
utl::info FLW 912 "replaced $replaced flops by scan flops"
