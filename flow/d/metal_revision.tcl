source flow/d/settings.tcl

# A metal revision moves each changed bit of the ID's METAL_REVISION field from its
# tie-low cell to its tie-high cell, or back. Both ties of every bit stand in the base
# layers, so no cell is added, removed or moved.
set revision $::env(METAL_REVISION)
read_db $::env(REVISION_START)/final.odb
set block [ord::get_db_block]

proc tie {bit kind} {
  set name "u_ahb_regs.u_metal_revision.g_bit\[$bit\].u_tie_$kind"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "metal revision: no cell $name"
}

proc output_of {inst} {
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

proc loads_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }
}

set changed {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [output_of [tie $bit high]]
  set low [output_of [tie $bit low]]
  set high_loads [loads_of $high]
  set low_loads [loads_of $low]
  if {[llength $high_loads] && [llength $low_loads]} {
    error "metal revision: bit $bit has loads on both ties"
  }
  set wanted [expr {($revision >> $bit) & 1}]
  set from [expr {$wanted ? $low : $high}]
  set to [expr {$wanted ? $high : $low}]
  set loads [loads_of $from]
  if {![llength $loads]} {
    if {![llength [loads_of $to]]} {
      error "metal revision: bit $bit reaches no load"
    }
    continue
  }
  # The floorplan step set the ties and their nets dont_touch against repair. The change
  # clears it on the two ties of the bit and their nets, and sets it again after.
  set old [$from getNet]
  set new [$to getNet]
  foreach object [list [$from getInst] [$to getInst] $old] {
    $object setDoNotTouch 0
  }
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block "metal_revision_bit${bit}_[expr {$wanted ? "high" : "low"}]"]
    $to connect $new
  }
  $new setDoNotTouch 0
  foreach load $loads {
    $load disconnect
    $load connect $new
  }
  $from disconnect
  foreach object [list [$from getInst] [$to getInst] $new] {
    $object setDoNotTouch 1
  }
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  } else {
    lappend changed [$old getName]
  }
  lappend changed [$new getName]
  puts "metal revision: bit $bit, [llength $loads] loads moved to [[$to getInst] getName]"
}
if {![llength $changed]} {
  error "metal revision: the start already reads revision $revision"
}
puts [format "metal revision: 0x%02X, %d nets changed" $revision [llength $changed]]

set out [open $results/changed_nets.txt w]
puts $out [join $changed \n]
close $out
write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v
