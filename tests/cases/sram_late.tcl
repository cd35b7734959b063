# SRAMS ON A REGISTER LEAF
# Every SRAM clock pin moves from the SRAM branch to the leaf of the first clk_core
# register found, so the macros are clocked with the registers and lead them by nothing.
set leaf NULL
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [string match clknet_leaf_*_clk_core [[$pin getNet] getName]]} {
    set leaf [$pin getNet]
    break
  }
}
if {$leaf eq "NULL"} {
  error "sram_late: no clk_core leaf found"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm A_CLK]
  $pin disconnect
  $pin connect $leaf
}
