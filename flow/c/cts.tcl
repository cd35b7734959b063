source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/c/timing.tcl

read_db $results/place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches needs a buffer between it and the logic. buffer_ports
# leaves out the inputs that case analysis holds (test_mode), so those get theirs here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set clock_sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_sources} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![get_property [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0] is_buffer]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
  }
}
detailed_placement

# MACRO CLOCK PINS
# The SRAMs are taken off their clock nets, so that the register trees are balanced
# without them, and are hung on an early branch afterwards.
set macro_pins {}
set clock_ports {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      dict set clock_ports [get_name $clock] $port
      dict lappend macro_pins [get_name $clock] $iterm
      $iterm disconnect
    }
  }
}

# SRAMS OFF THE GATES
# A macro behind a clock gate would leave the ungated SRAM branch.
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {[lindex [clock_source [$pin getNet]] 1]} {
    error "[$inst getName] is clocked through a clock gate"
  }
}

# RESERVE SINKS
set reserves {}
dict for {unit needed} $free_sinks_required {
  lappend reserves {*}[add_reserve_sinks $unit [expr {int(ceil($needed * $reserve_share))}] $reserve_clock]
}
detailed_placement

# REGISTER TREES
clock_tree_synthesis -sink_clustering_size $cts_cluster_size

# The reserves leave their places free on the leaves that were built for them.
remove_reserve_sinks $reserves
dict for {unit count} [free_sinks $reserve_clock] {
  if {[dict exists $free_sinks_required $unit]} {
    puts "free sinks: $unit $count on ungated $reserve_clock leaves, [dict get $free_sinks_required $unit] needed"
  }
}

# SRAM BRANCH
# A tap beside the clock port drives a tree of the macros' own, off the root.
dict for {clock pins} $macro_pins {
  set port [dict get $clock_ports $clock]
  set root [[$block findBTerm $port] getNet]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_tap_cell] ${clock}_sram_tap]
  set branch [odb::dbNet_create $block ${clock}_sram]
  [$tap findITerm A] connect $root
  [$tap findITerm X] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $tap setLocation [$pin_box xMin] [$pin_box yMin]
  $tap setPlacementStatus PLACED
}
detailed_placement
clock_tree_synthesis -clk_nets [lmap clock [dict keys $macro_pins] { string cat $clock _sram }] \
  -sink_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM LEAD
# One buffer at a time goes ahead of the register tree's root while the macros lead by
# too little at either corner, or ahead of the tap while they lead by too much.
dict for {clock pins} $macro_pins {
  set port [dict get $clock_ports $clock]
  set met 0
  for {set step 0} {$step < 20} {incr step} {
    set slow [expr {-[macro_offset $clock slow]}]
    set fast [expr {-[macro_offset $clock fast]}]
    puts [format "%s: SRAMs lead the registers by %.3f ns slow, %.3f ns fast" $clock $slow $fast]
    set short [expr {$slow < $sram_lead_slow + $sram_lead_guard || $fast < $sram_lead_fast + $sram_lead_guard}]
    set long [expr {$slow > $sram_lead_max}]
    if {$short && $long} break
    if {!$short && !$long} {
      set met 1
      break
    }
    set root [[$block findBTerm $port] getNet]
    if {$long} {
      set loads [get_pins ${clock}_sram_tap/A]
      set name ${clock}_sram_delay
    } else {
      set loads {}
      foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ne "${clock}_sram_tap"} {
          lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      set name ${clock}_root_delay
    }
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads -buffer_name $name -net_name $name
    estimate_parasitics -placement
  }
  if {!$met} {
    error "$clock: the SRAM branch did not reach its lead at both corners"
  }
}
detailed_placement

# CONSTRAINTS
# The port budgets count from the mean register arrival, which needs the tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# REPAIR
repair_limits
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold
detailed_placement
check_placement

# REPORT
report_corners cts
report_hold_buffers cts
foreach clock [dict keys $macro_pins] {
  foreach scene {slow fast} {
    puts [format "%s: SRAM lead %.3f ns at the %s corner" $clock [expr {-[macro_offset $clock $scene]}] $scene]
  }
}

foreach row [gate_enable_slacks] {
  puts [format "clock gate %s: %d loads, enable setup %s slow, hold %s fast" [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 4]]
}

write_db $results/cts.odb
write_def $results/cts.def
