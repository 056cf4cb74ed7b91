# a copy of the final database with one clock buffer that drives nothing on the clk tree
read_db $::env(IDLE_DB)
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set driver ""
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set driver [$iterm getInst]
  }
}
set net [[$driver findITerm X] getNet]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] idle_clock_buffer]
[$cell findITerm A] connect $net
lassign [$driver getLocation] x y
$cell setLocation $x $y
$cell setPlacementStatus PLACED
write_db $::env(IDLE_OUT)
