source flow/c/settings.tcl
source $::env(ID_PLAN)

read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]

# READ PATH
# The plan names the head of the changed bit's read path, found by function on the
# routed netlist. The same head must be reached here from the port through its chain.
set net [$block findNet "ahb_hrdata\[$id_bit\]"]
set chain {}
while {1} {
  set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set inst [$driver getInst]
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
  lappend chain [$inst getName]
  set net [$input getNet]
}
if {[$net getName] ne $id_head_net || [lindex $chain end] ne $id_first_load} {
  error "id change: ahb_hrdata\[$id_bit\] reaches [$net getName] through [join $chain], the plan names $id_head_net and $id_first_load"
}
set head $net
set first [$block findInst $id_first_load]
set decode [$block findNet $id_decode_net]
set window [$block findNet $id_window_net]
puts "id change: bit $id_bit, head [$head getName], chain [join $chain], decode [$decode getName], window [$window getName]"

# SPARES
# The first gate of each kind in the group whose output is still open.
proc free_spare {unit group kind} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$unit.spare_${group}_${kind}_*" [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {[$output getNet] eq "NULL"} {
      return $inst
    }
  }
  error "id change: no free $kind in $unit group $group"
}

set gate [free_spare $id_spare_unit $id_spare_group a21oi_1]
set inverter [free_spare $id_spare_unit $id_spare_group inv_1]
set snapshot [dict create]
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# TIES CUT
set changed [dict create]
foreach inst [list $gate $inverter] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    if {$tie eq "NULL"} {
      error "id change: [$inst getName]/[[$iterm getMTerm] getName] is on no tie"
    }
    dict set changed [$tie getName] $tie
    $iterm disconnect
  }
}

# NETS JOINED
# The spare a21oi gives the inverse of the old bit or the select, and the spare
# inverter drives the first cell of the old chain.
set inverse [odb::dbNet_create $block id_rdata_${id_bit}_n]
set bit_net [odb::dbNet_create $block id_rdata_${id_bit}]
[$first findITerm A] disconnect
[$gate findITerm A1] connect $decode
[$gate findITerm A2] connect $window
[$gate findITerm B1] connect $head
[$gate findITerm Y] connect $inverse
[$inverter findITerm A] connect $inverse
[$inverter findITerm Y] connect $bit_net
[$first findITerm A] connect $bit_net
foreach net [list $head $decode $window $inverse $bit_net] {
  dict set changed [$net getName] $net
}
foreach inst [list $gate $inverter] {
  $inst setDoNotTouch 1
}
puts "id change: [$gate getName] and [$inverter getName] used, [dict size $changed] nets changed: [join [dict keys $changed]]"

# NOTHING ELSE
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    error "id change: $name was added"
  }
  if {[dict get $snapshot $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "id change: $name was moved or resized"
  }
  dict unset snapshot $name
}
if {[dict size $snapshot]} {
  error "id change: [dict size $snapshot] cells removed"
}

set out [open $results/spares_used.txt w]
puts $out "[$gate getName]\n[$inverter getName]"
close $out
set out [open $results/changed_nets.txt w]
puts $out [join [dict keys $changed] \n]
close $out
write_db $results/eco.odb
write_verilog -remove_cells $fill_cells $results/eco.v
