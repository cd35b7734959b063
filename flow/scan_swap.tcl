set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {plain scan} $scan_flops {
  set scan_master($plain) [[ord::get_db] findMaster $scan]
}

# SWAP
# Each flop is replaced by the scan flop of the same drive and outputs, under the old
# name, so registers still pair with the RTL's. SCE goes to scan_en now, and SCD is
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} continue
  set name [$inst getName]
  $inst rename "${name}_plain"
  set flop [odb::dbInst_create $block $scan_master($plain) $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops"
