source flow/settings.tcl
source flow/corners.tcl
source flow/timing.tcl

read_db $results/final.odb
set ::clock_tree_built 1
# A later stepping names its own constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
read_spef $results/final.spef

# STEPPING B HOLD UNCERTAINTY
# Stepping B keeps this layout's clock tree and raises the hold uncertainty from 40
# to 60 ps, so every hold endpoint below 20 ps of slack here is one the ECO must mend.
set uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY)] ? $::env(HOLD_UNCERTAINTY) : 0.06}]
set_clock_uncertainty -hold $uncertainty [all_clocks]

set misses 0
foreach scene {slow fast} {
  set sram 0
  set register 0
  set port 0
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    # An output port's cell is the top one, which has no instance.
    set cell [get_cells -quiet -of_objects $pin]
    set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
    if {$inst eq "NULL"} {
      incr port
    } elseif {[$inst isBlock]} {
      incr sram
    } else {
      incr register
    }
  }
  if {$worst == 1e9} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  puts [format "hold at %.3f ns uncertainty, %s: worst %.3f ns, %d SRAM pins, %d register endpoints and %d output ports below zero" \
    $uncertainty $scene $worst $sram $register $port]
  incr misses [expr {$sram + $register + $port}]
}
puts "hold_margin: $misses endpoints below zero"
if {$misses > 0} {
  exit 1
}
