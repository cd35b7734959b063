source flow/settings.tcl
set out $::env(SYNTH_OUT)

# LIBRARIES
# The layout's views; the standard cells come first, since the first Liberty file sets the units.
foreach lib $slow_libs {
  read_liberty $lib
}
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}

# Scan flops come from the swap after the floorplan, and the clock gates only from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -per_port

# SOURCES
set sources {}
set includes {}
set list [open $::env(RTL_FILES)]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend includes [string trimright $dir +]
  } else {
    lappend sources $line
  }
}
close $list
foreach dir $includes {
  read_rtl -include $dir
}
read_rtl -top anteater {*}$sources

# REGISTERS
# Every register keeps its name and polarity, so the equivalence and sign-off checks
# can pair the netlist's flops with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_fab_n rst_fs_n}
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be dropped.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The reset synchronizers' test bypass muxes stay cells of their own, so that a held
# test_mode cuts each reset pin's path to the flops of its domain.
set muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
if {[llength $muxes]} {
  set_dont_touch $muxes
}

# Tie cells that the RTL instantiates stay, also those with an open output, because the
# ID's metal revision keeps both ties of every bit for a later change in the metal layers.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]
if {[llength $ties]} {
  set_dont_touch $ties
}

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
