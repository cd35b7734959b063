source flow/settings.tcl

# INPUTS
set netlist $::env(RESET_NETLIST)
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func_d.sdc"}]
set spef [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : ""}]

# Clear and preset pins are timing arcs to Q here, so a reset that clears a flop
# reaches whatever that flop drives.
set sta_preset_clear_arcs_enabled 1

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $check_sdc
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
}

set failed 0

# RESET PINS TO OUTPUTS
# In functional mode a reset pin may reach only its synchronizer's first flop.
foreach reset {rst_core_n rst_fab_n rst_fs_n} {
  set ports {}
  foreach path [find_timing_paths -from [get_ports $reset] -to [all_outputs] -path_delay max \
                  -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    lappend ports [get_full_name [get_property $path endpoint]]
  }
  if {[llength $ports]} {
    set failed 1
    puts "reset_paths: $reset reaches [llength $ports] outputs: [lrange [lsort $ports] 0 9]"
    report_checks -from [get_ports $reset] -to [get_ports [lindex $ports 0]] -unconstrained \
      -fields {input_pin} -format full
  } else {
    puts "reset_paths: $reset reaches no output"
  }
}

# SYNCHRONIZERS THROUGH CLEAR ARCS TO OUTPUTS
# Each domain's clear leaves its synchronizer at a clock edge, so a port that it clears
# must settle within the port's output delay like any other path of that clock. On a
# routed netlist with its parasitics a negative slack fails; on a synthesized one it is
# only reported, since the reset nets have no buffer tree yet.
set clear_pins [all_registers -async_pins]
foreach {reset patterns} {rst_core_n {u_core_reset_sync.*} rst_fab_n {u_fab_reset_sync.*}
                          rst_fs_n {u_fs_reset_sync.* u_fs_out_reset_sync.* fs_out_copy_q*}} {
  set sources {}
  foreach pattern $patterns {
    set sources [concat $sources [get_cells -quiet $pattern]]
  }
  foreach delay {max min} {
    set worst ""
    set count 0
    foreach path [find_timing_paths -from $sources -through $clear_pins -to [all_outputs] \
                    -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      incr count
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts [format "reset_paths: %-10s %s through clear arcs: no output" $reset $delay]
      continue
    }
    puts [format "reset_paths: %-10s %s through clear arcs: %d outputs, worst slack %.3f ns at %s" \
            $reset $delay $count {*}$worst]
    if {$spef ne "" && [lindex $worst 0] < 0} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "RESET PATHS FAIL"
  exit 1
}
puts "RESET PATHS PASS"
