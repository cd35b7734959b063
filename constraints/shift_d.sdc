# CLOCKS
# The tester shifts every domain at 25 MHz.
set shift_period 40.0
set core_period 6.734
set fab_period 20.0
set fs_period 8.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fab -period $shift_period [get_ports clk_fab]
create_clock -name clk_fs -period $shift_period [get_ports clk_fs]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: every scan flop takes SCD and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins reach the flops directly, past the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 0.9 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]
set fs_edge [at_mean_arrival clk_fs]

# SCAN CHAINS
# Chains 0 to 7 shift on clk_core, 8 on clk_fab and 9 on clk_fs.
set chain_clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fs}
foreach clock {clk_core clk_fab clk_fs} {
  set edge [at_mean_arrival $clock]
  foreach chain [lsearch -all $chain_clock $clock] {
    set_input_delay {*}$edge -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# FUNCTIONAL PORTS
# The functional ports keep their functional budgets, which fit the shift period.
set la_in [get_ports {la_tdata* la_tvalid la_tuser* la_tlast}]
set dv_in [get_ports {dv_tdata* dv_tvalid dv_tuser* dv_tlast}]
set cv_out [get_ports {cv_tdata* cv_tvalid cv_tuser* cv_tlast}]
set_input_delay {*}$core_edge -max 2.5 $la_in
set_input_delay {*}$core_edge -min 0.0 $la_in
set_input_delay {*}$core_edge -max 3.6 $dv_in
set_input_delay {*}$core_edge -min 0.0 $dv_in
set_output_delay {*}$core_edge -max 3.2 [get_ports {la_tready dv_tready}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {la_tready dv_tready}]
set_output_delay {*}$core_edge -max 3.2 $cv_out
set_output_delay {*}$core_edge -min 0.0 $cv_out

set ahb_in [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_input_delay {*}$fab_edge -max 9.0 $ahb_in
set_input_delay {*}$fab_edge -min 0.0 $ahb_in
set_output_delay {*}$fab_edge -max 9.0 $ahb_out
set_output_delay {*}$fab_edge -min 0.0 $ahb_out

set fs_in [get_ports {fsi_data* fsi_ctrl*}]
set fs_out [get_ports {fso_data* fso_ctrl*}]
set_input_delay {*}$fs_edge -max 3.6 $fs_in
set_input_delay {*}$fs_edge -min 0.0 $fs_in
set_output_delay {*}$fs_edge -max 4.0 $fs_out
set_output_delay {*}$fs_edge -min 0.0 $fs_out

# RESETS
# With test_mode high each reset pin drives its flops directly. The tester holds it
# steady through the shift, so the pin is bounded by its functional clock period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# No hold relation to the shift clock.
set_false_path -hold -from [get_ports rst_core_n]
# Bounded like rst_core_n, by one functional clk_fab period.
set_max_delay -ignore_clock_latency $fab_period -from [get_ports rst_fab_n]
# No hold relation to the shift clock.
set_false_path -hold -from [get_ports rst_fab_n]
# Bounded like rst_core_n, by one functional clk_fs period.
set_max_delay -ignore_clock_latency $fs_period -from [get_ports rst_fs_n]
# No hold relation to the shift clock.
set_false_path -hold -from [get_ports rst_fs_n]

# REGISTER BRIDGE (clk_fab and clk_core)
# No chain changes clock, so the only paths between the domains are the bridge's
# handshake paths, which carry no shift data. They keep the functional bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Same handshake: held data never changes near the capturing edge.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Status and ack return through the same handshake, bounded alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Same handshake on the way back.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
