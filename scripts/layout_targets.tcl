source flow/settings.tcl
source flow/corners.tcl
source flow/timing.tcl

# TARGETS
set hold_share_limit 10.0
set aspect_tolerance 0.05
set utilization_target 52.0
set utilization_tolerance 2.0
# The least leads that the specification derives for the SRAM clock pins (clock offset
# of the SRAMs). They are the requirement, not the flow's aim, so they must not follow
# the tree's settings.
set sram_lead_minimum {slow 0.90 fast 0.42}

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

proc finish {stage} {
  global misses
  if {$misses} {
    puts "layout_targets: $misses misses on $stage"
    exit 1
  }
  puts "layout_targets: all targets met on $stage"
}

# INPUTS
# The placed stages have no extraction of their own and are timed on placement
# estimates. A routed stage without its SPEF is a missing input.
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "final"}]
set inputs [list $results/$stage.def]
if {$stage ni {floorplan place cts}} {
  lappend inputs $results/$stage.spef
}
if {[info exists ::env(LAYOUT_AMEND)]} {
  lappend inputs $::env(LAYOUT_AMEND)
}
set absent [lmap file $inputs { expr {[file exists $file] ? [continue] : $file} }]
verdict [expr {![llength $absent]}] "inputs" \
  [expr {[llength $absent] ? "[join $absent {, }] not found" : [join $inputs {, }]}]
if {[llength $absent]} {
  finish $stage
}

foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $results/$stage.def
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Changes to the loaded design in memory, for the bad cases under tests/cases.
if {[info exists ::env(LAYOUT_AMEND)]} {
  source $::env(LAYOUT_AMEND)
}

# AREAS
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set antenna_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set antenna_area [expr {$antenna_area + $area}]
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
}

# HOLD BUFFERS
# Hold repair names its buffers hold<n>, and that name is the only mark it leaves.
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
verdict [expr {$cell_area > 0 && $hold_share < $hold_share_limit}] "hold buffers" \
  [format "%d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells without fillers, taps and antenna diodes, limit under %.0f%%" \
    $hold_count $hold_area $hold_share $cell_area $hold_share_limit]

# OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height > 0 ? $core_width / $core_height : 0.0}]
verdict [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio}] "core aspect" \
  [format "%.3f wide to tall (%.1f x %.1f um), target %.2f within %.0f%%" \
    $aspect $core_width $core_height $aspect_ratio [expr {100 * $aspect_tolerance}]]

# The polygon closes on its first point.
set corners [[$block getDieAreaPolygon] getPoints]
if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set square 1
foreach point $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $point x y
  lassign $next next_x next_y
  if {$x != $next_x && $y != $next_y} { set square 0 }
}
set die [$block getDieArea]
set holds [expr {[$die xMin] <= [$core xMin] && [$die yMin] <= [$core yMin] && [$die xMax] >= [$core xMax] && [$die yMax] >= [$core yMax]}]
verdict [expr {[llength $corners] == 4 && $square && $holds}] "die outline" \
  [format "%d corners, %.1f x %.1f um, %s the core" [llength $corners] [um [$die dx]] [um [$die dy]] \
    [expr {$holds ? "holds" : "does not hold"}]]

# UTILIZATION
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $antenna_area + $macro_area) / $core_area : 0.0}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization" \
  [format "%.1f%% (cells %.0f um2 with antenna diodes, %d macros %.0f um2, core %.0f um2, fillers and taps left out), target %.0f +/- %.0f points" \
    $utilization [expr {$cell_area + $antenna_area}] $macro_count $macro_area $core_area $utilization_target $utilization_tolerance]

# TIMING
set ::clock_tree_built 1
# A later stepping names its own constraints.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
source $platform/setRC.tcl
if {$stage in {floorplan place cts}} {
  estimate_parasitics -placement
} else {
  read_spef $results/$stage.spef
}

# Buffers and inverters between a clock net and its port, through clock gates.
proc tree_levels {net} {
  global levels
  set key [$net getName]
  if {[info exists levels($key)]} { return $levels($key) }
  set count 0
  if {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set count [tree_levels [$input getNet]]
        set cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr count }
      }
    }
  }
  set levels($key) $count
}

# CLOCK TREES
# Skew and insertion delay have no limit of their own. A clock fails only when it
# reaches no register, when a register hangs on the port with no tree cell before it,
# or when it cannot be timed.
set clocks [lsort [lmap found [all_clocks] { get_name $found }]]
set register_mean {}
verdict [expr {[llength $clocks] > 0}] "clocks" "[llength $clocks] defined by $sdc"
foreach clock $clocks {
  set registers [clock_registers $clock]
  set depths [lmap pin $registers { tree_levels [[sta::sta_to_db_pin $pin] getNet] }]
  set bare [llength [lsearch -all -exact $depths 0]]
  set tree [expr {[llength $depths] ? [format "%d to %d tree levels" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]] : "no tree levels"}]
  foreach scene {slow fast} {
    set what "clock $clock $scene"
    if {![llength $registers]} {
      verdict 0 $what "no sinks"
      continue
    }
    if {[catch {arrival_spread $registers $scene} spread]} {
      verdict 0 $what "[llength $registers] sinks, no report: $spread"
      continue
    }
    lassign $spread low mean high
    dict set register_mean $clock $scene $mean
    set detail [format "%d sinks, %s, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, no numeric target" \
      [llength $registers] $tree $low $high $mean [expr {$high - $low}]]
    if {$bare} {
      verdict 0 $what "$detail, no clock tree ($bare sinks with no buffer or inverter after the port)"
    } elseif {$mean < 0.001} {
      verdict 0 $what "$detail, no clock tree (insertion delay zero)"
    } else {
      verdict 1 $what $detail
    }
  }
}

# SRAM CLOCK LEAD
# Mean register arrival less the mean SRAM clock pin arrival, so a lead is positive.
set reached 0
foreach clock $clocks {
  set macros [macro_clock_pins $clock]
  if {![llength $macros]} continue
  incr reached [llength $macros]
  foreach scene {slow fast} {
    set what "SRAM clock lead $clock $scene"
    if {![dict exists $register_mean $clock $scene]} {
      verdict 0 $what "[llength $macros] SRAM clock pins, no register arrival to compare with"
      continue
    }
    if {[catch {arrival_spread $macros $scene} spread]} {
      verdict 0 $what "[llength $macros] SRAM clock pins, no report: $spread"
      continue
    }
    lassign $spread low mean high
    set lead [expr {[dict get $register_mean $clock $scene] - $mean}]
    set minimum [dict get $sram_lead_minimum $scene]
    verdict [expr {$lead >= $minimum}] $what \
      [format "%.3f ns ahead of the registers over %d SRAM clock pins (%.3f to %.3f ns), at least %.2f ns needed" \
        $lead [llength $macros] $low $high $minimum]
  }
}
verdict [expr {$macro_count > 0 && $reached >= $macro_count}] "SRAM clocks" \
  "$reached clock pins reached on $macro_count SRAMs"

# HOLD BUFFERS INTO THE SRAMS
# Each chain of hold buffers that ends on a macro input, followed back to its first
# cell. No target: the figure shows how much of the hold repair the lead leaves.
set sram_hold {}
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    incr sram_inputs
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      dict set sram_hold [$driver getName] 1
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
}
verdict [expr {$sram_inputs > 0}] "hold buffers into the SRAMs" \
  [format "%d cells on the nets of %d SRAM input pins, no numeric target" [dict size $sram_hold] $sram_inputs]

finish $stage
