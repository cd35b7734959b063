source flow/c21/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_clearance_dbu [expr {round($spare_clearance * $dbu)}]
set spare_spacing_dbu [expr {round($spare_spacing * $dbu)}]

proc spare_box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc spare_widened {box margin} {
  lassign $box x_low y_low x_high y_high
  list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]
}

proc spare_overlaps {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

# KEEP-OUTS
# Blockages, macros and pin channels, widened by the clearance. The corridor's own
# blockages are the hard ones that hold no macro, and each is kept clear out to the
# core's edge, so the pass-through stages at the corridor's foot and head keep their room.
set spare_macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [spare_box [$inst getBBox]] : [continue]}
}]
set spare_keep_out [lmap box [concat $spare_macros $channels] { spare_widened $box $spare_clearance_dbu }]
set core [spare_box [$block getCoreArea]]
set core_middle [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
set corridor_parts 0
foreach blockage [$block getBlockages] {
  set box [spare_box [$blockage getBBox]]
  lappend spare_keep_out [spare_widened $box $spare_clearance_dbu]
  if {[$blockage isSoft]} continue
  if {[llength [lmap macro $spare_macros { expr {[spare_overlaps $box $macro] ? 1 : [continue]} }]]} continue
  if {[lindex $box 3] < $core_middle} {
    lset box 1 [lindex $core 1]
  } else {
    lset box 3 [lindex $core 3]
  }
  lappend spare_keep_out [spare_widened $box $spare_clearance_dbu]
  puts [format "spare cells: corridor kept clear from %.2f to %.2f um, %.2f to %.2f um high" \
    {*}[lmap value [lmap index {0 2 1 3} { lindex $box $index }] { expr {$value / double($dbu)} }]]
  incr corridor_parts
}
if {!$corridor_parts} {
  error "spare cells: no corridor blockage found"
}

# ROWS
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [spare_box [$row getBBox]]
  dict lappend spare_rows [lindex $box 1] [list [lindex $box 0] [lindex $box 2] [$row getOrient]]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc spare_row_orient {y x_low x_high} {
  global spare_rows
  if {![dict exists $spare_rows $y]} {
    return ""
  }
  foreach segment [dict get $spare_rows $y] {
    lassign $segment low high orient
    if {$low <= $x_low && $x_high <= $high} {
      return $orient
    }
  }
  return ""
}

set spare_blocks {}
proc spare_fits {x y width rows} {
  global spare_keep_out spare_blocks spare_spacing_dbu row_height
  set box [list $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]]
  foreach other $spare_keep_out {
    if {[spare_overlaps $box $other]} {
      return 0
    }
  }
  foreach other $spare_blocks {
    if {[spare_overlaps $box [spare_widened $other $spare_spacing_dbu]]} {
      return 0
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    if {[spare_row_orient [expr {$y + $row * $row_height}] $x [expr {$x + $width}]] eq ""} {
      return 0
    }
  }
  return 1
}

# UNIT REGISTERS
# Groups go among a unit's ungated registers on the clock's root, so that the tree puts
# their flops on the unit's ungated leaves. A unit with too few of those for its groups
# takes its gated registers as well.
proc spare_unit_of {inst} {
  lindex [split [string map {\\ ""} [$inst getName]] .] 0
}

set root [[$block findBTerm $spare_clock] getNet]
set ungated [dict create]
set gated [dict create]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [$inst isBlock]} continue
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    dict lappend ungated [spare_unit_of $inst] [list {*}[$inst getLocation]]
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      dict lappend gated [spare_unit_of [$load getInst]] [list {*}[[$load getInst] getLocation]]
    }
  }
}

# Centres of a unit's registers in k groups, by a few passes of k-means.
proc spare_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set total [llength $sorted]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {(2 * $index + 1) * $total / (2 * $count)}]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        set distance [expr {double([lindex $centre 0] - $x) ** 2 + double([lindex $centre 1] - $y) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if {$members} {
        lset centres $index [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
      incr index
    }
  }
  # Each group starts from the register nearest to its centre, so it never starts in
  # the empty space between two clusters.
  return [lmap centre $centres {
    lassign $centre x y
    lindex [lsort -real -index 0 [lmap point $points {
      list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] {*}$point
    }]] 0
  }]
}

proc spare_inputs {master} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
  }
}

# Ties for a list of input pins, at most the fanout limit on each.
proc spare_ties {prefix master pins} {
  global block spare_tie_fanout
  set ties {}
  for {set start 0} {$start < [llength $pins]} {incr start $spare_tie_fanout} {
    set name ${prefix}_[string map {sg13g2_ ""} [$master getName]]_[llength $ties]
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [lindex [lmap iterm [$tie getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0] connect $net
    foreach iterm [lrange $pins $start [expr {$start + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  return $ties
}

# GROUPS
set db [ord::get_db]
set scan_enable [[$block findBTerm $spare_scan_enable] getNet]
set gate_masters {}
dict for {name count} $spare_gate_set {
  lappend gate_masters {*}[lrepeat $count [$db findMaster $name]]
}
set listing [open $results/spare_cells.txt w]
puts $listing "unit group cell master x_um y_um"
set spare_area 0.0
foreach {unit groups flops} $spare_units {
  set points [expr {[dict exists $ungated $unit] ? [dict get $ungated $unit] : {}}]
  set kind ungated
  if {[llength $points] < $spare_registers_per_group * $groups} {
    set points [concat $points [expr {[dict exists $gated $unit] ? [dict get $gated $unit] : {}}]]
    set kind "ungated and gated"
  }
  if {![llength $points]} {
    error "spare cells: $unit has no register on $spare_clock"
  }
  set unit_area 0.0
  set counts [dict create]
  set farthest 0.0
  set group 0
  foreach centre [spare_centres $points $groups] {
    set prefix $unit.spare_$group
    set cells {}
    set high {}
    set low {}
    for {set index 0} {$index < $flops / $groups + ($group < $flops % $groups)} {incr index} {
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

    # Repair must leave the gates and ties as they are, but not the flops, whose clock
    # the tree builder has to rewire.
    foreach cell $cells {
      if {[[$cell getMaster] getName] ne $spare_flop} {
        $cell setDoNotTouch 1
      }
    }

    # Cells fill rows of the group's width in turn, flops first.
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
    set width [expr {int(ceil($widest / double($site_width))) * $site_width}]
    set height [expr {[llength $rows] * $row_height}]

    # The free place nearest to the centre, searched in wider windows in turn.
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
      error "spare cells: no place for $prefix near its registers"
    }
    lassign $found x y distance
    lappend spare_blocks [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set farthest [expr {max($farthest, $distance / $dbu)}]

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
        set unit_area [expr {$unit_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict incr counts [$master getName]
        incr cell_x [$master getWidth]
      }
      incr row_y $row_height
    }
    incr group
  }
  set spare_area [expr {$spare_area + $unit_area}]
  set gate_count [tcl::mathop::+ 0 {*}[lmap master [dict keys $spare_gate_set] { dict get $counts $master }]]
  set tie_count [expr {[dict get $counts $spare_tie_high] + [dict get $counts $spare_tie_low]}]
  puts [format "spare cells: %s %d groups, %d flops, %d gates, %d ties, %.1f um2, beside %d %s registers, at most %.1f um from a start" \
    $unit $groups $flops $gate_count $tie_count $unit_area [llength $points] $kind $farthest]
}
close $listing
puts [format "spare cells: %.1f um2 in all" $spare_area]
