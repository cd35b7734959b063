source flow/d/settings.tcl
source flow/open.tcl

foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_verilog $results/synth/synth.v
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# The straps are the block's supply pins, so the ports must exist before the frame's
# PINS section is read, or the reader skips them.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  $net setSpecial
  $net setSigType $type
  set port [odb::dbBTerm_create $net $name]
  $port setSigType $type
  $port setIoType INOUT
}

# STEPPING C'S FRAME
# Die, rows, tracks, macro places, pins, blockages and grid from stepping C's floorplan
# and grid DEF. Its standard cells and signal nets are another netlist's, so the copy
# that is read keeps only the macros among its components and drops the signal nets.
set source [open $frame_def]
set frame [open $results/frame.def w]
set section ""
set macros {}
while {[gets $source line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
  if {[regexp {^END (COMPONENTS|NETS)} $line -> ended]} {
    if {$ended eq "COMPONENTS"} {
      puts $frame "COMPONENTS [llength $macros] ;"
      puts $frame [join $macros \n]
      puts $frame $line
    }
    set section ""
    continue
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s+- \S+ (\S+)} $line -> master]} {
      set keep [expr {$master in $macro_masters}]
      if {$keep} {
        lappend macros $line
      }
    } elseif {$keep} {
      lset macros end "[lindex $macros end]\n$line"
    }
    continue
  }
  if {$section eq "NETS"} continue
  puts $frame $line
}
close $source
close $frame
read_def -floorplan_initialize $results/frame.def

set placed [llength [lmap inst [$block getInsts] { expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" ? 1 : [continue]} }]]
set unplaced [lmap port [$block getBTerms] { expr {[$port getFirstPinPlacementStatus] eq "NONE" ? [$port getName] : [continue]} }]
if {$placed != 14 || [llength $unplaced]} {
  error "frame: $placed macros placed, ports without a place: $unplaced"
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "frame: die %.2f x %.2f um, core %.2f x %.2f um, %d rows, %d macros, %d pins, %d blockages from %s" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] [llength [$block getRows]] \
  $placed [llength [$block getBTerms]] [llength [$block getBlockages]] $frame_def]

# CORRIDOR FOOT AND HEAD
# The corridor's two hard blockages end this many rows further from the core's edges,
# which gives the spare group of each pass-through stage its room. No macro, pin or
# strap moves.
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round($corridor_spare_rows * $row_height * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set corridor_parts 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box dx] != round($corridor_width * $dbu)} continue
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y_low [$box yMin]
  set y_high [$box yMax]
  if {$y_high < $middle} {
    incr y_low $grow
  } else {
    incr y_high -$grow
  }
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  if {$y_high < $middle} {
    set foot [list $x_low [$core yMin] $x_high $y_low]
  } else {
    set head [list $x_low $y_high $x_high [$core yMax]]
  }
  puts [format "corridor: blockage %.2f to %.2f um high, foot and head %.2f um" \
    [microns $y_low] [microns $y_high] [expr {$corridor_foot + $corridor_spare_rows * $row_height}]]
  incr corridor_parts
}
if {$corridor_parts != 2} {
  error "corridor: found $corridor_parts corridor blockages, expected 2"
}

source flow/scan_swap.tcl

# METAL REVISION TIES
# Both ties of every bit of the ID's metal revision field stay, with their nets, so
# that a later metal revision only moves a connection. Repair would otherwise merge the
# tie-lows and drop the tie-highs, whose outputs are open.
set ties 0
foreach inst [$block getInsts] {
  if {![string match "u_ahb_regs.u_metal_revision.*" [string map {\\ ""} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr ties
}
if {$ties != 16} {
  error "metal revision: $ties tie cells in u_ahb_regs.u_metal_revision, expected 16"
}
puts "metal revision: $ties ties kept"

# PASS-THROUGH STAGES
# Wire length alone does not tell the placer which end of the corridor suits the input
# stage, and it put both stages in the head. Regions hold the input stage to the foot,
# by the south pins, and the output stage to the head, by the north pins. Each stage's
# reset synchronizer goes with it, and the output stage's copies of its third flop too,
# so that its clear reaches fso within the port's output delay. In scan shift the input
# stage's reset runs from rst_fs_n through its synchronizer's test mux, which release
# 3.3's trial layouts placed in the head, 1.5 mm from both, and the path then missed
# its 8 ns by 0.52 ns. The scan swap makes new flops, so the groups are formed after it.
foreach {name box patterns expected} [list fs_input $foot {u_fs_pipe.in_* u_fs_reset_sync.*} 147 \
                                          fs_output $head {u_fs_pipe.out_* u_fs_out_reset_sync.* fs_out_copy_q*} 155] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members != $expected} {
    error "pass-through: $members cells match $patterns, expected the stage's $expected"
  }
  puts [format "pass-through: %d cells of %s held to %.2f to %.2f um high" $members $patterns \
    [microns [lindex $box 1]] [microns [lindex $box 3]]]
}

# GAIN CHANNEL MOUTHS
# Without these soft blockages the route stage of stepping D overflowed in 13 gcells,
# and with them in three or four, where the channel's cells crowd its mouths. The
# spare step takes them out again once global placement has used them.
source flow/d/gain_mouths.tcl
foreach box [gain_mouths] {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
puts [format "gain channel: 3 soft blockages at its mouths, %.0f um deep" $gain_mouth_depth]

write_db $results/floorplan.odb
write_def $results/floorplan.def
