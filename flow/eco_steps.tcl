# PLACEMENT SNAPSHOT
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move.
proc legalize_changed {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] eq [lindex [dict get $snapshot $name] 2]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# UNWIRING
# Every net on a new, moved or resized cell loses its wires, so the router joins it again.
proc unwire_changed {snapshot} {
  global fill_cells
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# DETAILED ROUTE
proc route_changed {} {
  global detail_bottom_layer detail_top_layer results antenna_diode antenna_margin
  detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
    -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
  if {[check_antennas -report_file $results/route_antenna.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
      -output_drc $results/route_drc.rpt -or_seed 0 -verbose 1
    check_antennas -report_file $results/route_antenna.rpt
  }
}

# SIGN-OFF'S PARASITICS
# Sign-off extracts with the PDK's cut resistances and scales the capacitance by 1.12 at
# the slow corner and 0.88 at the fast one. The flow's own extraction has neither.
proc signoff_parasitics {label} {
  global signoff_cut_ohms platform results
  foreach {layer ohms} $signoff_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $results/signoff_like.spef
  set in [open $results/signoff_like.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit in $results/signoff_like.spef"
    }
    set out [open $results/signoff_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $results/signoff_$corner.spef
  }
  report_corners $label
}

# SUMMARY
# The counts against the start, over every step of the ECO. Antenna diodes are left out,
# as sign-off counts them apart from the added cells.
proc eco_summary {snapshot removed rerouted limit_percent} {
  global fill_cells antenna_diode
  set added 0
  set moved 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} continue
    if {![dict exists $snapshot $name]} {
      if {$master ne $antenna_diode} { incr added }
    } elseif {[list {*}[$inst getLocation]] ne [lrange [dict get $snapshot $name] 0 1]} {
      incr moved
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $snapshot $name] 2]} {
      incr resized
    }
  }
  set moved_percent [expr {100.0 * $moved / [dict size $snapshot]}]
  puts [format "eco: %d cells added, %d removed, %d moved (%.2f%% of %d), %d resized, %d nets rerouted" \
    $added $removed $moved $moved_percent [dict size $snapshot] $resized $rerouted]
  if {$moved_percent > $limit_percent} {
    error [format "eco: %.2f%% of the instances moved, limit %.1f%%" $moved_percent $limit_percent]
  }
}
