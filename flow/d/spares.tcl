# GAIN CHANNEL MOUTHS
# Their soft blockages have served global placement. Taken out here, they no longer
# keep a spare group away from the registers beside them.
source flow/d/gain_mouths.tcl
set mouths [gain_mouths]
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $mouths} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != [llength $mouths]} {
  error "spare cells: $removed of the gain channel's [llength $mouths] soft blockages found"
}

source flow/c21/spares.tcl

# STEPPING D
# Release 2.1's groups above stay as they were. The groups below use its gate set,
# procedures, keep-outs and listing, with their flops on clk_fab and clk_fs.
set listing [open $results/spare_cells.txt a]
set clock_area [dict create $spare_clock [list $spare_area]]

# One group's cells in rows of the group's width, flops first, as release 2.1 builds
# them, with the flops on the given clock root. Returns the width and the rows.
proc spare_group {prefix root flops} {
  global block db dbu scan_enable gate_masters spare_flop spare_tie_high spare_tie_low spare_row_width site_width
  set cells {}
  set high {}
  set low {}
  for {set index 0} {$index < $flops} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop_$index]
    [$flop findITerm CLK] connect $root
    [$flop findITerm SCE] connect $scan_enable
    lappend high [$flop findITerm RESET_B]
    lappend low [$flop findITerm D]
    lappend cells $flop
  }
  set index 0
  foreach master $gate_masters {
    set gate [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ ""} [$master getName]]_$index]
    foreach pin [spare_inputs $master] {
      lappend low [$gate findITerm $pin]
    }
    lappend cells $gate
    incr index
  }
  lappend cells {*}[spare_ties $prefix [$db findMaster $spare_tie_high] $high] \
    {*}[spare_ties $prefix [$db findMaster $spare_tie_low] $low]
  foreach cell $cells {
    if {[[$cell getMaster] getName] ne $spare_flop} {
      $cell setDoNotTouch 1
    }
  }

  set rows {{}}
  set widest 0
  set limit [expr {round($spare_row_width * $dbu)}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set used [tcl::mathop::+ 0 {*}[lmap other [lindex $rows end] { [$other getMaster] getWidth }]]
    if {[llength [lindex $rows end]] && $used + $width > $limit} {
      lappend rows {}
      set used 0
    }
    lset rows end [concat [lindex $rows end] [list $cell]]
    set widest [expr {max($widest, $used + $width)}]
  }
  list [expr {int(ceil($widest / double($site_width))) * $site_width}] $rows
}

# Fixes a group's rows at x y and lists its cells. Returns the group's area in um2.
proc spare_group_place {unit group width rows x y} {
  global listing dbu row_height spare_blocks
  lappend spare_blocks [list $x $y [expr {$x + $width}] [expr {$y + [llength $rows] * $row_height}]]
  set area 0.0
  set row_y $y
  foreach row $rows {
    set orient [spare_row_orient $row_y $x [expr {$x + $width}]]
    set cell_x $x
    foreach cell $row {
      $cell setOrient $orient
      $cell setLocation $cell_x $row_y
      $cell setPlacementStatus FIRM
      set master [$cell getMaster]
      puts $listing [format "%s %d %s %s %.2f %.2f" $unit $group [$cell getName] [$master getName] \
        [expr {$cell_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cell_x [$master getWidth]
    }
    incr row_y $row_height
  }
  return $area
}

# Flops, gates and ties of a unit's groups, by name.
proc spare_counts {prefix} {
  global block spare_flop spare_tie_high spare_tie_low
  set counts {0 0 0}
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set kind [expr {$master eq $spare_flop ? 0 : $master in [list $spare_tie_high $spare_tie_low] ? 2 : 1}]
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
  }
  return $counts
}

# REGISTER BLOCK
# Each group goes to the free place nearest to a cluster of the unit's ungated
# registers on its own clock, searched as for release 2.1's groups.
foreach {unit groups flops} $spare_units_d {
  if {[dict exists $spare_stages $unit]} continue
  set clock [dict get $spare_unit_clocks $unit]
  set root [[$block findBTerm $clock] getNet]
  set points {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [$inst isBlock] || [[$inst getMaster] getName] eq $clock_gate_cell} continue
    if {[spare_unit_of $inst] eq $unit} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < $spare_registers_per_group * $groups} {
    error "spare cells: $unit has [llength $points] ungated registers on $clock"
  }
  set unit_area 0.0
  set farthest 0.0
  set group 0
  foreach centre [spare_centres $points $groups] {
    lassign [spare_group $unit.spare_$group $root [expr {$flops / $groups + ($group < $flops % $groups)}]] width rows
    set height [expr {[llength $rows] * $row_height}]
    lassign $centre - target_x target_y
    set found {}
    foreach radius {100 250 600} {
      set reach [expr {$radius * $dbu}]
      set candidates {}
      foreach y $spare_row_ys {
        if {abs($y + $height / 2 - $target_y) > $reach} continue
        set first [expr {[lindex $core 0] + (($target_x - $width / 2 - $reach - [lindex $core 0]) / $site_width) * $site_width}]
        for {set x $first} {$x <= $target_x + $reach} {incr x [expr {10 * $site_width}]} {
          lappend candidates [list [expr {hypot($x + $width / 2 - $target_x, $y + $height / 2 - $target_y)}] $x $y]
        }
      }
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {[spare_fits $x $y $width [llength $rows]]} {
          set found [list $x $y $distance]
          break
        }
      }
      if {[llength $found]} break
    }
    if {![llength $found]} {
      error "spare cells: no place for $unit.spare_$group near its registers"
    }
    lassign $found x y distance
    set unit_area [expr {$unit_area + [spare_group_place $unit $group $width $rows $x $y]}]
    set farthest [expr {max($farthest, $distance / $dbu)}]
    incr group
  }
  dict lappend clock_area $clock $unit_area
  lassign [spare_counts $unit.spare_] - gate_count tie_count
  puts [format "spare cells: %s %d groups, %d flops on %s, %d gates, %d ties, %.1f um2, beside %d ungated registers, at most %.1f um from a start" \
    $unit $groups $flops $clock $gate_count $tie_count $unit_area [llength $points] $farthest]
}

# PASS-THROUGH
# A stage's group stands in the corridor's end nearest to the stage's flops, between the
# blockage and the stage, where the floorplan added rows for it, so the stage keeps the
# room that it had in stepping C. The corridor's blockages are the hard ones of its width.
set corridor_ends {}
foreach blockage [$block getBlockages] {
  set box [spare_box [$blockage getBBox]]
  if {[$blockage isSoft] || [lindex $box 2] - [lindex $box 0] != round($corridor_width * $dbu)} continue
  lappend corridor_ends [expr {[lindex $box 3] < $core_middle ? "foot" : "head"}] $box
}
if {[llength $corridor_ends] != 4} {
  error "spare cells: found [expr {[llength $corridor_ends] / 2}] corridor blockages, expected 2"
}

# The corridor's own blockages bound the groups without the clearance that keeps
# release 2.1's groups out of it.
set stage_keep_out [lmap box [concat $spare_macros $channels] { spare_widened $box $spare_clearance_dbu }]
foreach blockage [$block getBlockages] {
  set box [spare_box [$blockage getBBox]]
  if {$box in [dict values $corridor_ends]} {
    lappend stage_keep_out $box
  } else {
    lappend stage_keep_out [spare_widened $box $spare_clearance_dbu]
  }
}

foreach {unit groups flops} $spare_units_d {
  if {![dict exists $spare_stages $unit]} continue
  set patterns [dict get $spare_stages $unit]
  if {$groups != [llength $patterns]} {
    error "spare cells: $unit has $groups groups for [llength $patterns] stages"
  }
  set clock [dict get $spare_unit_clocks $unit]
  set root [[$block findBTerm $clock] getNet]
  set unit_area 0.0
  set group 0
  foreach pattern $patterns {
    set stage {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [$inst findITerm CLK] ne "NULL"} {
        lappend stage [spare_box [$inst getBBox]]
      }
    }
    if {![llength $stage]} {
      error "spare cells: no flop matches $pattern"
    }
    set stage_x [expr {[tcl::mathop::+ {*}[lmap box $stage { lindex $box 0 }]] / [llength $stage]}]
    set stage_ys [lsort -integer [lmap box $stage { lindex $box 1 }]]
    set stage_y [lindex $stage_ys [expr {[llength $stage] / 2}]]
    set end [expr {$stage_y < $core_middle ? "foot" : "head"}]
    lassign [dict get $corridor_ends $end] x_low y_low x_high y_high

    # The group's rows end at the quartile of the stage's flops nearest to the blockage,
    # or as near to it as the blockage allows, and the group is centred on the stage.
    # Both stages can land in the same end, and a group against the blockage would then
    # stand out of the farther stage's reach.
    set edge [lindex $stage_ys [expr {$end eq "foot" ? 3 * [llength $stage] / 4 : [llength $stage] / 4}]]
    lassign [spare_group $unit.spare_$group $root [expr {$flops / $groups + ($group < $flops % $groups)}]] width rows
    set height [expr {[llength $rows] * $row_height}]
    set candidates {}
    foreach y $spare_row_ys {
      if {$end eq "foot" ? $y + $height > $y_low : $y < $y_high} continue
      set rows_off [expr {($end eq "foot" ? $y_low - $y - $height : $y - $y_high) / $row_height}]
      set off_edge [expr {abs(($end eq "foot" ? $y : $y + $height) - $edge)}]
      for {set x $x_low} {$x + $width <= $x_high} {incr x $site_width} {
        lappend candidates [list $off_edge [expr {abs($x + $width / 2 - $stage_x)}] $x $y $rows_off]
      }
    }
    set saved_keep_out $spare_keep_out
    set spare_keep_out $stage_keep_out
    set found {}
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
      lassign $candidate - - x y rows_off
      if {[spare_fits $x $y $width [llength $rows]]} {
        set found [list $x $y $rows_off]
        break
      }
    }
    set spare_keep_out $saved_keep_out
    if {![llength $found]} {
      error "spare cells: no place for $unit.spare_$group in the corridor's $end"
    }
    lassign $found x y rows_off
    set unit_area [expr {$unit_area + [spare_group_place $unit $group $width $rows $x $y]}]

    # Stage flops that global placement left on the group's rows, which legalization
    # moves off them, and the gap to the nearest one.
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set covered 0
    set nearest 1e30
    foreach flop $stage {
      lassign $flop flop_x0 flop_y0 flop_x1 flop_y1
      incr covered [spare_overlaps $box $flop]
      set nearest [expr {min($nearest, hypot(max(0, $x - $flop_x1, $flop_x0 - $x - $width), max(0, $y - $flop_y1, $flop_y0 - $y - $height)))}]
    }
    puts [format "spare cells: %s %d flops, median %.2f um high, at the corridor's %s; group %d at %.2f %.2f um, %d rows of %.2f um, %d rows from the blockage, %.1f um from the nearest stage flop, %d stage flops on its rows" \
      $pattern [llength $stage] [expr {$stage_y / double($dbu)}] $end $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [llength $rows] [expr {$width / double($dbu)}] $rows_off [expr {$nearest / $dbu}] $covered]
    incr group
  }
  dict lappend clock_area $clock $unit_area
  lassign [spare_counts $unit.spare_] - gate_count tie_count
  puts [format "spare cells: %s %d groups, %d flops on %s, %d gates, %d ties, %.1f um2" \
    $unit $groups $flops $clock $gate_count $tie_count $unit_area]
}
close $listing

set clock_area [dict map {clock areas} $clock_area { tcl::mathop::+ {*}$areas }]
set spare_area [tcl::mathop::+ {*}[dict values $clock_area]]
puts [format "spare cells: %.1f um2 in all, %s" $spare_area \
  [join [lmap {clock area} $clock_area { format "%.1f on %s" $area $clock }] ", "]]

# METAL REVISION TIES
# A tie-high whose output is open has nothing to pull it anywhere in placement. It is
# put beside its bit's tie-low, which stands by the read multiplexer's gate, so that a
# metal revision moves a short connection.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach kind {high low} {
    set name "u_ahb_regs.u_metal_revision.g_bit\[$bit\].u_tie_$kind"
    set found [lmap inst [$block getInsts] { expr {[string map {\\ ""} [$inst getName]] eq $name ? $inst : [continue]} }]
    if {[llength $found] != 1} {
      error "metal revision: no cell $name"
    }
    lappend pair [lindex $found 0]
  }
  lassign $pair high low
  lassign [$low getLocation] x y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $high setOrient [$low getOrient]
}
puts "metal revision: 8 tie-highs placed beside their tie-lows"
