# The pass-through's spare groups 400 um south of their stages, and one of their flops
# on the clk_core leaf of a frame controller spare.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match u_fs_pipe.spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - 400 * [$block getDbUnitsPerMicron]}]
}
set leaf [[[$block findInst u_frame_ctrl.spare_0_flop_0] findITerm CLK] getNet]
set flop [$block findInst u_fs_pipe.spare_1_flop_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
