# One spare flop one site off its place, and one spare gate's input off its tie.
set block [ord::get_db_block]
set flop [$block findInst u_frame_ctrl.spare_0_flop_0]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 480}] $y
set gate [$block findInst u_frame_ctrl.spare_0_nand2_1_0]
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
