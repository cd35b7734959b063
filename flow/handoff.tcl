source flow/settings.tcl
source flow/timing.tcl

# TYPICAL VIEWS
set typ_libs [list [view $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach master $macro_masters {
  lappend typ_libs [view $platform/lib/${master}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib]
}

# SESSION
# HANDOFF_CORNER is slow, typ or fast for a timing view and the reports of one corner,
# or all for the session that writes a mode's constraints.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$results/handoff"}]
set reports $out/reports
file mkdir $reports

read_db $out/anteater.odb
set corners [expr {$corner eq "all" ? {slow typ fast} : [list $corner]}]
define_corners {*}$corners
foreach name $corners {
  foreach lib [set ${name}_libs] {
    read_liberty -corner $name $lib
  }
  read_spef -corner $name $out/anteater_[dict get $corner_names $name].spef
}
set ::clock_tree_built 1

# SDC statements of a file, continuation lines joined and comments left out.
proc sdc_statements {file} {
  set channel [open $file]
  set text [string map {"\\\n" " "} [read $channel]]
  close $channel
  set statements {}
  foreach line [split $text \n] {
    set line [string trim [regsub -all {\s+} $line " "]]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend statements $line
  }
  return $statements
}

if {$corner eq "all"} {
  # CONSTRAINTS
  # The port budgets are counted from a register clock pin that the project SDC picks
  # with procs of its own at every corner, so the three corners are loaded here as at
  # sign-off. The written file holds the pin by name and must need none of those procs.
  set project_sdc [expr {$mode eq "func" ? $::env(HANDOFF_FUNC_SDC) : $::env(HANDOFF_SHIFT_SDC)}]
  set commands [info commands]
  set namespaces [namespace children ::]
  read_sdc $project_sdc
  set procs {}
  foreach name [info commands] {
    if {$name ni $commands} { lappend procs $name }
  }
  foreach name [namespace children ::] {
    if {$name ni $namespaces} { lappend procs [string trimleft $name :]:: }
  }
  set sdc $out/anteater_$mode.sdc
  write_sdc $sdc

  # With several corners loaded the driving cells are written with the slow library's
  # name, which a session of another corner cannot find. The name is taken off, so each
  # corner takes its own sg13g2_buf_4.
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set channel [open $sdc w]
  puts -nonewline $channel [regsub -all -line {^set_driving_cell -library \S+ } $text "set_driving_cell "]
  close $channel

  set statements [sdc_statements $sdc]
  set faults 0
  foreach statement $statements {
    if {[regexp {^(source|proc)\M} $statement]} {
      puts "handoff: $sdc: $statement"
      incr faults
    }
    foreach name $procs {
      if {[string first $name $statement] >= 0} {
        puts "handoff: $sdc needs $name: $statement"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$sdc does not stand alone"
  }
  puts "handoff: $sdc has [llength $statements] statements, no source and none of the procs of the project SDC ($procs)"

  # EXCEPTIONS LEFT OUT OF THE TIMING VIEWS
  # The model writer drops every exception with -to or -through. Each is listed with the
  # port paths that it covers, which are the only ones a timing view could carry.
  set ports {}
  foreach statement $statements {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $statement -> side clock port]} {
      dict lappend ports $side,$clock $port
    }
  }
  set listing [open $reports/model_exceptions_$mode.txt w]
  puts $listing "Exceptions of $project_sdc, as written to [file tail $sdc], that the timing views leave out"
  puts $listing ""
  set dropped 0
  foreach statement $statements {
    if {![regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\M} $statement]} continue
    if {![regexp {\s-(rise_|fall_)?(to|through)\s} $statement]} continue
    incr dropped
    if {![regexp {^\S+(.*) -from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\]\s*(\S*)$} $statement -> options launch capture value]} {
      error "no port check for an exception of this form: $statement"
    }
    set inputs [expr {[dict exists $ports input,$launch] ? [lsort -unique [dict get $ports input,$launch]] : {}}]
    set outputs [expr {[dict exists $ports output,$capture] ? [lsort -unique [dict get $ports output,$capture]] : {}}]
    set into 0
    if {[llength $inputs]} {
      set into [llength [find_timing_paths -path_delay min_max -from [get_ports $inputs] -to [get_clocks $capture] \
        -group_path_count 100000 -endpoint_path_count 1]]
    }
    set outof 0
    if {[llength $outputs]} {
      set outof [llength [find_timing_paths -path_delay min_max -from [get_clocks $launch] -to [get_ports $outputs] \
        -group_path_count 100000 -endpoint_path_count 1]]
    }
    puts $listing $statement
    puts $listing "  port paths it covers: $into from $launch inputs to $capture registers, $outof from $launch registers to $capture outputs"
  }
  puts $listing ""
  puts $listing "$dropped exceptions left out"
  close $listing
  puts "handoff: $dropped exceptions of $mode left out of the timing views"

  # ABSTRACT
  if {$mode eq "func"} {
    write_abstract_lef $out/anteater.lef
  }
  exit
}

# TIMING VIEW
# Only this corner's Liberty is loaded, so the view takes no other corner's delays.
set corner_name [dict get $corner_names $corner]
set sdc $out/anteater_$mode.sdc
read_sdc $sdc
if {$mode eq "func"} {
  write_timing_model -library_name anteater_$corner_name $out/anteater_$corner_name.lib
}

# REPORTS
set report [open $reports/timing_${mode}_$corner_name.rpt w]
proc record {args} {
  sta::with_output_to_variable text {{*}$args}
  puts $::report $text
}
puts $report "anteater, mode $mode, corner $corner_name"
puts $report "constraints: [file tail $sdc]"
puts $report "parasitics: anteater_$corner_name.spef"
puts $report "libraries: [lmap lib [set ${corner}_libs] { file tail $lib }]"
puts $report ""

# SUMMARY
puts $report [format "%-6s %10s %10s %12s" check WNS TNS violating]
foreach {check side} {setup max hold min} {
  puts $report [format "%-6s %10.4f %10.4f %12d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
puts $report ""

# LIMITS
# The SRAM views give A_DOUT's max_capacitance in farads under a picofarad unit, a limit
# of zero that no load meets. Sign-off holds those pins to the SDC's limits, so their
# capacitance rows are counted apart and left out of the violators listed here.
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [string map {\\ ""} [$inst getName]] }
}
proc sram_output {pin} {
  expr {[file dirname $pin] in $::macro_names && [string match A_DOUT* [file tail $pin]]}
}
puts $report "SRAM A_DOUT pins are held to the SDC's limits, as at sign-off, and not to their views' max_capacitance of zero."
puts $report [format "%-16s %10s %10s %24s" limit violators "on SRAMs" "A_DOUT, held to the SDC"]
set listed {}
foreach check {max_slew max_capacitance max_fanout} {
  sta::with_output_to_variable text {report_check_types -$check -violators -digits 4}
  set total 0
  set sram 0
  set held 0
  set header {}
  set rows {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      if {[string trim $line] ne ""} { lappend header $line }
      continue
    }
    set pin [string map {\\ ""} [lindex [split [string trim $line]] 0]]
    if {$check eq "max_capacitance" && [sram_output $pin]} {
      incr held
      continue
    }
    incr total
    if {[file dirname $pin] in $macro_names} { incr sram }
    lappend rows $line
  }
  puts $report [format "%-16s %10d %10d %24d" $check $total $sram $held]
  lappend listed {*}[expr {[llength $rows] ? [concat $header $rows] : [list "$check: no violators"]}] ""
}
puts $report ""
puts $report [join $listed \n]
record report_check_types -max_slew -max_fanout -digits 4

# CLOCK TREES
# Register clock pins only. The SRAMs' clock leads the registers on purpose and is
# given apart as its offset from the register mean.
puts $report [format "%-10s %6s %8s %8s %8s %8s" clock sinks min mean max skew]
set clocks [lsort [lmap found [all_clocks] { get_name $found }]]
foreach clock $clocks {
  set registers [clock_registers $clock]
  lassign [arrival_spread $registers $corner] low mean high
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $registers] $low $mean $high [expr {$high - $low}]]
}
puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s %8s" clock srams min mean max offset]
foreach clock $clocks {
  set macros [macro_clock_pins $clock]
  if {![llength $macros]} continue
  lassign [arrival_spread $macros $corner] low mean high
  lassign [arrival_spread [clock_registers $clock] $corner] register_low register_mean register_high
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $macros] $low $mean $high [expr {$mean - $register_mean}]]
}
puts $report ""

# WORST PATHS
set path_format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
foreach clock $clocks {
  foreach side {max min} {
    puts $report "WORST PATH, $side, captured by $clock"
    record report_checks -path_delay $side -to [get_clocks $clock] {*}$path_format
  }
}
foreach {group option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
  foreach side {max min} {
    puts $report "WORST PATH, $side, $group"
    record report_checks -path_delay $side $option $ports {*}$path_format
  }
}
close $report
