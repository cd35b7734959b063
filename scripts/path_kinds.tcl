source flow/c/settings.tcl
source flow/corners.tcl
source flow/timing.tcl
source flow/eco_steps.tcl

# Setup paths under a slack at the slow corner, one a endpoint, by unit and kind. The
# placed stage is timed with ideal clocks on placement estimates, the tree's stage with
# propagated clocks, and the routed stage on sign-off's parasitics as the ECO extracts
# them.
set stage $::env(PATH_STAGE)
set limit [expr {[info exists ::env(PATH_SLACK)] ? $::env(PATH_SLACK) : 0.3}]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_db $results/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $platform/setRC.tcl
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  signoff_parasitics $stage
}

proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[string first . $name] < 0} {
    return top
  }
  lindex [split $name .] 0
}

proc inst_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}
}

set out [open $results/paths_$stage.txt w]
puts $out "# $stage, slow corner, setup paths under $limit ns, $sdc"
puts $out "endpoint slack kind unit start launch capture"
set count 0
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  set start_inst [inst_of $start]
  set end_inst [inst_of $end]
  set xors 0
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [regexp {xn?or} [get_property $cell ref_name]]} {
      incr xors
    }
  }
  if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
    set kind port
  } elseif {$launch ne $capture} {
    set kind crossing
  } elseif {[[$end_inst getMaster] getName] eq $clock_gate_cell} {
    set kind gate_enable
  } elseif {[$start_inst isBlock]} {
    set kind sram_read
  } elseif {[$end_inst isBlock]} {
    set kind sram_write
  } elseif {$xors >= 4} {
    set kind arithmetic
  } else {
    set kind logic
  }
  set unit [expr {$end_inst eq "NULL" ? [unit_of $start] : [unit_of $end]}]
  puts $out [format "%s %.3f %s %s %s %s %s" [string map {\\ ""} [get_full_name $end]] [get_property $path slack] \
    $kind $unit [string map {\\ ""} [get_full_name $start]] $launch $capture]
  incr count
}
close $out
puts [format "paths: %s, %d endpoints under %.3f ns at the slow corner, worst %.3f ns" $stage $count $limit \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
