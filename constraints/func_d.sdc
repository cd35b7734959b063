# CLOCKS
# clk_core runs at 148.5 MHz, the 1080p60 pixel rate. Port budgets keep their values in ns.
set core_period 6.734
set fab_period 20.0
set fs_period 8.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
create_clock -name clk_fs -period $fs_period [get_ports clk_fs]

set_clock_uncertainty -setup 0.2 [all_clocks]
# Aging margin of the long-life grade.
set_clock_uncertainty -hold 0.06 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the scan muxes and clock gate test enables stay on the functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 0.9 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]
set fs_edge [at_mean_arrival clk_fs]

# LOOK-AHEAD VIDEO (clk_core)
set la_in [get_ports {la_tdata* la_tvalid la_tuser* la_tlast}]
set_input_delay {*}$core_edge -max 2.5 $la_in
set_input_delay {*}$core_edge -min 0.0 $la_in
set_output_delay {*}$core_edge -max 3.2 [get_ports la_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports la_tready]

# DELAYED VIDEO (clk_core)
set dv_in [get_ports {dv_tdata* dv_tvalid dv_tuser* dv_tlast}]
set_input_delay {*}$core_edge -max 3.6 $dv_in
set_input_delay {*}$core_edge -min 0.0 $dv_in
set_output_delay {*}$core_edge -max 3.2 [get_ports dv_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports dv_tready]

# CORRECTED VIDEO (clk_core)
set cv_out [get_ports {cv_tdata* cv_tvalid cv_tuser* cv_tlast}]
set_output_delay {*}$core_edge -max 3.2 $cv_out
set_output_delay {*}$core_edge -min 0.0 $cv_out

# AHB-LITE (clk_fab)
set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fab_edge -max 9.0 $ahb_in
set_input_delay {*}$fab_edge -min 0.0 $ahb_in
set_output_delay {*}$fab_edge -max 9.0 $ahb_out
set_output_delay {*}$fab_edge -min 0.0 $ahb_out

# PASS-THROUGH (clk_fs)
set fs_in [get_ports {fsi_data* fsi_ctrl*}]
set fs_out [get_ports {fso_data* fso_ctrl*}]
set_input_delay {*}$fs_edge -max 3.6 $fs_in
set_input_delay {*}$fs_edge -min 0.0 $fs_in
set_output_delay {*}$fs_edge -max 4.0 $fs_out
set_output_delay {*}$fs_edge -min 0.0 $fs_out

# SCAN PORTS
# Chains 0 to 7 shift on clk_core, 8 on clk_fab and 9 on clk_fs. In this mode the
# ports keep the shift budget's share of the period (10 ns of 40).
set chain_clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fs}
foreach {clock period} [list clk_core $core_period clk_fab $fab_period clk_fs $fs_period] {
  set edge [at_mean_arrival $clock]
  set share [expr {0.25 * $period}]
  foreach chain [lsearch -all $chain_clock $clock] {
    set_input_delay {*}$edge -max $share [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $share [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# RESETS
# Each pin reaches only the data input of its synchronizer's first flop, which samples
# it as an asynchronous level, and no path from a pin reaches an output port. That wire
# is bounded by one period of its clock, which bounds the edge at which the reset acts.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# The pin is asynchronous to every clock: no hold relation.
set_false_path -hold -from [get_ports rst_core_n]
# Bounded like rst_core_n, by one clk_fab period.
set_max_delay -ignore_clock_latency $fab_period -from [get_ports rst_fab_n]
# The pin is asynchronous to every clock: no hold relation.
set_false_path -hold -from [get_ports rst_fab_n]
# Bounded like rst_core_n, by one clk_fs period.
set_max_delay -ignore_clock_latency $fs_period -from [get_ports rst_fs_n]
# The pin is asynchronous to every clock: no hold relation.
set_false_path -hold -from [get_ports rst_fs_n]

# REGISTER BRIDGE (clk_fab and clk_core)
# 4-phase req/ack handshake through two-flop synchronizers. The held address, data and
# configuration shadow are stable while req or ack is high, so only the wire delay is
# bounded, by one clk_core period, which is shorter than the synchronizer's two cycles.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Same handshake: held data never changes near the capturing edge.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Status and ack return through the same handshake, bounded alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Same handshake on the way back.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
