# An empty leaf on the clk_core root beside the predictor, named as the tree stage names
# a unit's free leaf. It offers eight sinks at the root's arrival, far ahead of every
# register of the clock.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] early_leaf_buffer]
set leaf [odb::dbNet_create $block u_flash_predictor_free_leaf_999]
$leaf setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $leaf
foreach inst [$block getInsts] {
  if {[string match u_flash_predictor.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    break
  }
}
