# EXTRA HOLD BUFFERS
# About 196,000 um2 of delay cells under the hold repair's names, left unplaced and
# unconnected. That is some 16% of the placed design's cell area.
set flood_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 12000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $flood_master hold_flood$index
}
