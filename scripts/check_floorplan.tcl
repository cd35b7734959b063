source flow/settings.tcl

# TARGETS
set orientation_plan {
  u_hist_ram {R0 R0 MX MX}
  u_lin_ram {MX R0 MX R0}
  u_orec_ram {MX MX}
  u_gain_ram {R0 R0 MX MX}
}
set side_plan {
  west {la_* dv_* clk_core rst_core_n}
  east {cv_* ahb_* irq scan_* test_mode clk_fab rst_fab_n}
  south {fsi_* clk_fs rst_fs_n}
  north {fso_*}
}
# The placed cells must leave the outline's final budget to the tree and repair. Stepping
# D keeps stepping C's outline, whose budget is the layout check's 54%, and names it.
set utilization_band [expr {[info exists ::env(PLACED_BAND)] ? $::env(PLACED_BAND) : {44 52}}]
set aspect_tolerance 0.05
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

set misses 0
proc verdict {ok what detail} {
  global misses
  if {$ok} {
    puts "ok    $what: $detail"
  } else {
    puts "MISS  $what: $detail"
    incr misses
  }
}

foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc plain_name {object} { string map {\\ ""} [$object getName] }

# OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] "aspect ratio" \
  [format "%.3f (%.1f x %.1f um), plan %.2f" $aspect $core_width $core_height $aspect_ratio]

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} && ![string match sg13g2_fill* [$master getName]]
            && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_band low high
verdict [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), placed band %s to %s%% before the tree" \
    $utilization $cell_area $macro_area $low $high]

# MACROS
set found 0
foreach {group orientations} $orientation_plan {
  foreach planned $orientations index [lsearch -all $orientations *] {
    set matches [lmap inst $macros { expr {[string first "$group\[$index\]" [plain_name $inst]] >= 0 ? $inst : [continue]} }]
    if {[llength $matches] != 1} {
      verdict 0 "macro $group\[$index\]" "[llength $matches] instances found"
      continue
    }
    set inst [lindex $matches 0]
    incr found
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set on_grid [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0}]
    verdict [expr {$orient eq $planned && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "macro $group\[$index\]" "$orient (plan $planned), [expr {$on_grid ? "on" : "off"}] the site grid, [$inst getPlacementStatus]"
  }
}
set planned_count [llength [concat {*}[dict values $orientation_plan]]]
verdict [expr {$found == $planned_count && [llength $macros] == $planned_count}] "macro count" \
  "[llength $macros] placed, $found of the $planned_count planned found"
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    verdict 0 "macro [plain_name $inst]" "orientation [$inst getOrient]"
  }
}

# CORRIDOR
# The widest x range between macros that no macro covers, less the gap kept on each
# side. The margins at the core's edges are not the corridor.
set spans [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
set reach [lindex $spans 0 1]
set best {0 0}
foreach span [lrange $spans 1 end] {
  lassign $span low high
  if {$low - $reach > [lindex $best 1] - [lindex $best 0]} {
    set best [list $reach $low]
  }
  set reach [expr {max($reach, $high)}]
}
set corridor_low [expr {[lindex $best 0] + round($macro_halo * $dbu)}]
set corridor_high [expr {[lindex $best 1] - round($macro_halo * $dbu)}]
set corridor [um [expr {$corridor_high - $corridor_low}]]
verdict [expr {$corridor >= $corridor_width - 0.001}] "corridor" \
  [format "%.1f um free of macros in every row, from %.1f um (plan %.0f or more)" $corridor [um [expr {$corridor_low - [$core xMin]}]] $corridor_width]

# HALOS
# Each macro's halo covers its outline widened on every side but one that faces another
# macro across a shared channel. No cell may overlap it.
set channel_limit [expr {round((max($north_channel, $south_channel, $gain_channel) + 1) * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set halos {}
foreach macro $macros {
  set m [$macro getBBox]
  set grow_south $halo
  set grow_north $halo
  foreach other $macros {
    set o [$other getBBox]
    if {$other eq $macro || [$o xMax] <= [$m xMin] || [$o xMin] >= [$m xMax]} continue
    if {[$o yMin] >= [$m yMax] && [$o yMin] - [$m yMax] <= $channel_limit} { set grow_north 0 }
    if {[$o yMax] <= [$m yMin] && [$m yMin] - [$o yMax] <= $channel_limit} { set grow_south 0 }
  }
  lappend halos [list $macro [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $grow_south}] \
      [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $grow_north}]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach entry $halos {
    lassign $entry macro x_low y_low x_high y_high
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    if {$intruders < 5} {
      puts "      [plain_name $inst] within the halo of [plain_name $macro]"
    }
    incr intruders
    break
  }
}
verdict [expr {$intruders == 0}] "halos" "$intruders cells within $macro_halo um of a macro outside a shared channel"

# PINS
set die [$block getDieArea]
set wrong 0
set off_corridor 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[string match VDD* $name] || [string match VSS* $name]} continue
  set planned ""
  foreach {edge patterns} $side_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set planned $edge }
    }
  }
  if {$side ne $planned || [lsearch $layer_order $layer] > [lsearch $layer_order $max_routing_layer]} {
    if {$wrong < 5} {
      puts "      $name on the [expr {$side eq "" ? "no" : $side}] edge on $layer, plan $planned"
    }
    incr wrong
  }
  if {$planned in {north south} && ($centre < $corridor_low || $centre > $corridor_high)} {
    incr off_corridor
  }
}
verdict [expr {$wrong == 0}] "pin sides" "$wrong ports off their planned edge or above $max_routing_layer"
verdict [expr {$off_corridor == 0}] "pass-through pins" "$off_corridor north or south pins outside the corridor"

# ROUTING LAYERS
set top_layer [lsearch $layer_order $max_routing_layer]
verdict [expr {$top_layer >= 0 && $top_layer <= [lsearch $layer_order Metal5] && [lsearch $layer_order $min_routing_layer] >= 0}] \
  "routing layers" "signals on $min_routing_layer to $max_routing_layer, plan Metal1 to Metal5"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$wire getGeometry] {
    if {[$box getTechLayer] ne "NULL" && [lsearch $layer_order [[$box getTechLayer] getName]] > $top_layer} {
      incr high_wires
      break
    }
  }
}
verdict [expr {$high_wires == 0}] "signal wires" "$high_wires signal nets above $max_routing_layer"

# SCAN CHAINS
proc clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set scan_masters [lmap {plain scan} $scan_flops { set scan }]
set flops 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} { incr flops }
  if {$master in $plain_flops} { incr plain }
}
verdict [expr {$plain == 0}] "scan flops" "$flops scan flops, $plain plain flops left"

# Repair may put buffers and inverter pairs into a chain, so each link is followed
# through them to the next SCD pin or to the scan output. A link through an odd number
# of inverters would invert the shifted data, and counts as a branch of its own.
proc link {net} {
  global scan_masters
  set queue [list [list $net 0]]
  set targets {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend targets [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && $master in $scan_masters} {
        lappend targets [list flop $inst $inversions]
      } elseif {[string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend queue [list $out $inversions] }
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue [list $out [expr {$inversions + 1}]] }
      }
    }
  }
  return $targets
}

set stitched 0
set chain_count 0
foreach clock $chain_clocks chain [lsearch -all $chain_clocks *] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set clocks {}
  set last ""
  set end "nothing"
  while {$net ne "NULL" && $length <= [llength $cells]} {
    set targets [link $net]
    if {[llength $targets] != 1} {
      set end "[llength $targets] branches"
      break
    }
    lassign [lindex $targets 0] kind target inversions
    if {$inversions % 2} {
      set end "an inverting link"
      break
    }
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr length
    lappend clocks [clock_of [$target findITerm CLK]]
    set last $target
    set net [[$target findITerm Q] getNet]
  }
  set pure [expr {[llength [lsort -unique $clocks]] == 1 && [lindex $clocks 0] eq $clock}]
  set ends_on_first [expr {$last ne "" && [string match *stage1_q* [plain_name $last]]}]
  set ok [expr {$length > 0 && $pure && $end eq "scan_out\[$chain\]" && !$ends_on_first}]
  verdict $ok "chain $chain" "$length flops on [lsort -unique $clocks] (plan $clock), ends at $end[expr {$ends_on_first ? ", on a synchronizer's first stage" : ""}]"
  incr stitched $length
  if {$ok} { incr chain_count }
}
verdict [expr {$chain_count == [llength $chain_clocks] && $stitched == $flops}] "chains" \
  "$chain_count of [llength $chain_clocks] chains sound, $stitched of $flops scan flops stitched"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
