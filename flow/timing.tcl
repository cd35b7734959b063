# Register clock pins of a clock, macros left out.
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the macros that a clock reaches.
proc macro_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property $pin is_register_clock]} continue
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Rising-edge clock arrival at a pin, midway between its early and late values.
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  foreach line [split $text \n] {
    if {[scan $line {(%s ^) r %f:%f} name early late] == 3} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# Least, mean and largest arrival over a list of pins.
proc arrival_spread {pins scene} {
  set times [lmap pin $pins { clock_arrival $pin $scene }]
  set sum [tcl::mathop::+ {*}$times]
  list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# Mean macro arrival less the mean register arrival, at one corner.
proc macro_offset {clock scene} {
  lassign [arrival_spread [macro_clock_pins $clock] $scene] low macro high
  lassign [arrival_spread [clock_registers $clock] $scene] low register high
  expr {$macro - $register}
}

# Setup and hold, worst and total, at each corner.
proc report_corners {stage} {
  foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $found $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
    }
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene {*}$figures]
  }
}

# Hold buffers by the repair's own instance names, and their share of the cell area.
proc report_hold_buffers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  puts [format "%s: %d hold buffers, %.0f um2, %.1f%% of the cell area" $stage $count $hold_area [expr {100 * $hold_area / $cell_area}]]
}

# Hold repair with the larger margin into the SRAMs: extra hold uncertainty on the
# macros' clock pins, taken off again afterwards.
proc repair_hold {} {
  global hold_margin sram_hold_margin hold_buffer_percent sdc_hold_uncertainty
  set pins {}
  foreach clock [all_clocks] {
    lappend pins {*}[macro_clock_pins [get_name $clock]]
  }
  set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $sram_hold_margin - $hold_margin}] $pins
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  unset_clock_uncertainty -hold $pins
}

# Repair of slew, load and fanout with margins. The repair leaves the nets of ports
# that case analysis holds alone, and the scan enable's tree is one of them, so the
# case analysis is lifted for it and the constraints are read again afterwards.
proc repair_limits {} {
  global slew_margin cap_margin sdc
  unset_case_analysis [all_inputs]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_sdc $sdc
}
