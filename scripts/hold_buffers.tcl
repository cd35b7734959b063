source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl

# INPUTS
# The tree's stage is timed on placement estimates and the routed layout on its
# extraction. Other stages have no parasitics, so their shift paths go untimed.
set stage [expr {[info exists ::env(HOLD_BUFFERS_STAGE)] ? $::env(HOLD_BUFFERS_STAGE) : "final"}]
set timed [expr {$stage eq "cts" || $stage eq "final"}]
set inputs [list $results/$stage.odb]
if {$stage eq "final"} {
  lappend inputs $results/final.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "hold_buffers: $file not found"
    exit 1
  }
}
read_db $results/$stage.odb
set block [ord::get_db_block]
if {$timed} {
  set ::clock_tree_built 1
  # A later stepping names its own constraints.
  if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
  }
  read_sdc $sdc
  source $platform/setRC.tcl
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    read_spef $results/final.spef
  }
}

proc bare {name} {
  string map {\\ ""} $name
}

# Top-level unit of a cell
proc unit {name} {
  set name [bare $name]
  if {[string first . $name] < 0} {
    return "top level"
  }
  regsub {\[[0-9]+\]$} [lindex [split $name .] 0] "" top
  return $top
}

proc lib_cell {inst} {
  lindex [get_lib_cells [[$inst getMaster] getName]] 0
}

proc property {inst name} {
  set cell [lib_cell $inst]
  expr {$cell ne "" && [get_property $cell $name]}
}

# Cells a trace passes through
set passing [dict create]
proc passes {inst} {
  global passing
  set master [[$inst getMaster] getName]
  if {![dict exists $passing $master]} {
    dict set passing $master [expr {![[$inst getMaster] isBlock] && ([property $inst is_buffer] || [property $inst is_inverter])}]
  }
  dict get $passing $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# GROUPS
# The rank orders the table, and a buffer that serves several groups counts in the
# one ranked first.
set scan_pins {SCD SI}
set data_pins {D}
proc group {kind {detail ""}} {
  set rank [dict get {sram 0 spare 1 scan 2 data 3 gate 4 port 5 logic 6 other 7} $kind]
  set label [dict get {
    sram "SRAM inputs" spare "spare flops" scan "scan inputs" data "flop data inputs"
    gate "clock-gate enables" port "output ports" logic "logic gate inputs" other "other pins"
  } $kind]
  list $rank [string trim "$label $detail"]
}

proc sram_group {inst} {
  regexp {_([0-9]+x[0-9]+)_} [[$inst getMaster] getName] -> size
  group sram "[unit [$inst getName]] ($size)"
}

proc endpoint_group {iterm} {
  global scan_pins data_pins
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [sram_group $inst]
  }
  set sequential [property $inst is_sequential]
  if {[property $inst is_clock_gate]} {
    return [group gate]
  }
  if {$sequential && [string match *spare_* [$inst getName]]} {
    return [group spare]
  }
  if {$sequential && $pin in $scan_pins} {
    return [group scan [unit [$inst getName]]]
  }
  if {$sequential && $pin in $data_pins} {
    return [group data [unit [$inst getName]]]
  }
  if {!$sequential} {
    return [group logic]
  }
  return [group other]
}

# TRACE
proc endpoints {start} {
  set found {}
  set seen [dict create]
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list [bare [$bterm getName]] [group port]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[passes $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
        continue
      }
      lappend found [list "[bare [$inst getName]]/[[$iterm getMTerm] getName]" [endpoint_group $iterm]]
    }
  }
  return $found
}

# HOLD BUFFERS
# Every group in the table
set served [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set served [sram_group $inst] {}
  }
}
foreach kind {spare gate port logic other} {
  dict set served [group $kind] {}
}

# Cells named hold<n>
set buffers 0
set kinds [dict create]
set counts [dict create]
set shared 0
set unserved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match hold* [$inst getName]]} continue
  incr buffers
  dict incr kinds [[$inst getMaster] getName]
  set net [output_net $inst]
  set found [expr {$net eq "NULL" ? {} : [endpoints $net]}]
  if {![llength $found]} {
    incr unserved
    continue
  }
  set groups [lsort -unique [lmap endpoint $found { lindex $endpoint 1 }]]
  if {[llength $groups] > 1} {
    incr shared
  }
  foreach endpoint $found {
    dict set served [lindex $endpoint 1] [lindex $endpoint 0] 1
  }
  dict incr counts [lindex [lsort -index 0 -integer [lsort -index 1 $groups]] 0]
}

# Table by group
puts [format "%-44s %8s %10s" group buffers endpoints]
set total 0
foreach group [lsort -index 0 -integer [lsort -index 1 [dict keys $served]]] {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  incr total $count
  puts [format "%-44s %8d %10d" [lindex $group 1] $count [dict size [dict get $served $group]]]
}
puts [format "%-44s %8d" "no endpoint" $unserved]
incr total $unserved
puts [format "%-44s %8d" total $total]

# DELAY CELLS
puts ""
puts [format "%-44s %8s" "delay cell" buffers]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-44s %8d" $kind [dict get $kinds $kind]]
}

# SHIFT PATHS
# Each scan input back through buffers and inverters to the flop that shifts into it,
# with both clock pins' arrival at the fast corner, where hold is tightest. A path is
# late where its capture clock comes more than late_capture after its launch clock.
set late_capture 0.05

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [get_pins "[string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

puts ""
if {!$timed} {
  puts "shift paths: no parasitics on $stage, not timed"
} else {
  set links [dict create]
  set spare_links 0
  set spare_held 0
  set listing [expr {[info exists ::env(HOLD_BUFFERS_LIST)] ? [open $::env(HOLD_BUFFERS_LIST) w] : ""}]
  foreach inst [$block getInsts] {
    if {![property $inst is_sequential] || [property $inst is_clock_gate]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $scan_pins || [$iterm getNet] eq "NULL"} continue

      # Back to the launching flop
      set net [$iterm getNet]
      set on_path 0
      set launch [driver $net]
      while {$launch ne "" && [passes $launch] && [input_net $launch] ne "NULL"} {
        if {[string match hold* [$launch getName]]} {
          incr on_path
        }
        set launch [driver [input_net $launch]]
      }
      if {$launch eq "" || ![property $launch is_sequential]} continue
      set capture_pin [clock_pin $inst]
      set launch_pin [clock_pin $launch]
      if {$capture_pin eq "" || $launch_pin eq ""} continue

      set skew [expr {[clock_arrival $capture_pin fast] - [clock_arrival $launch_pin fast]}]
      # Paths into or out of spares
      if {[string match *spare_* [$inst getName]] || [string match *spare_* [$launch getName]]} {
        incr spare_links
        incr spare_held $on_path
      }
      if {$listing ne ""} {
        lassign [$inst getLocation] x y
        lassign [$launch getLocation] launch_x launch_y
        set apart [expr {(abs($x - $launch_x) + abs($y - $launch_y)) / double([$block getDbUnitsPerMicron])}]
        puts $listing [format "%s %s %.4f %d %.2f" [bare [$inst getName]] [bare [$launch getName]] $skew $on_path $apart]
      }

      # Late paths by unit
      set unit [unit [$inst getName]]
      if {![dict exists $links $unit]} {
        dict set links $unit {0 0 0}
      }
      lassign [dict get $links $unit] count late held
      dict set links $unit [list [incr count] [expr {$late + ($skew > $late_capture)}] [incr held $on_path]]
    }
  }
  puts [format "%-24s %8s %20s %16s" unit "shift paths" "capture late by >[expr {round($late_capture * 1000)}] ps" "hold buffers"]
  set sums {0 0 0}
  foreach unit [lsort [dict keys $links]] {
    puts [format "%-24s %8d %20d %16d" $unit {*}[dict get $links $unit]]
    set sums [lmap sum $sums value [dict get $links $unit] { expr {$sum + $value} }]
  }
  puts [format "%-24s %8d %20d %16d" total {*}$sums]
  puts "shift paths: $spare_links into or out of a spare flop, $spare_held hold buffers on them"
  if {$listing ne ""} {
    close $listing
  }
}

puts ""
puts "hold_buffers: $buffers hold buffers on $stage, $shared serve more than one group and count in the first listed"
if {$total != $buffers} {
  puts "hold_buffers: the groups hold $total buffers, not $buffers"
  exit 1
}
