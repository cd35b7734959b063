# DESIGN
set design anteater
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/anteater"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set sdc constraints/func.sdc

# VIEWS
# The same views that sign-off reads: the flow platform's copy of a kit file where it
# has one, else the kit's own.
proc view {platform_file kit_file} {
  expr {[file exists $platform_file] ? $platform_file : $kit_file}
}
set tech_lef [view $platform/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cell_lef [view $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set macro_lefs [lmap master $macro_masters { view $platform/lef/$master.lef $kit/sg13g2_sram/lef/$master.lef }]
set slow_libs [list [view $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach master $macro_masters {
  lappend slow_libs [view $platform/lib/${master}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
}
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
set fast_libs [list [view $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $macro_masters {
  lappend fast_libs [view $platform/lib/${master}_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib]
}

# FLOORPLAN
set target_utilization 0.52
set aspect_ratio 1.3
# Scan flops, repair, the tree and hold buffers add this share to the synthesized cell
# area. Placement alone reached 1.26 on the first full-size run.
set cell_growth 1.32
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 7.68
set core_margin_y 7.56
set corridor_width 150.0
# Room at each end of the corridor for one pass-through stage of 144 flops.
set corridor_foot 80.0
set macro_halo 20.0
# Between S2 and S3, whose supply pins on Metal4 reach the shared edge: VSS on the
# lane memories, VDD on the output-record memories.
set back_to_back_gap 2.0
# Both channels ran out of Metal3 tracks at their mouths beside the corridor at
# 100 and 90 um, and the history channel still did at 120 um.
set north_channel 140.0
set south_channel 110.0
# The interpolator's segment engine, about 7,500 cells, did not fit an 80 um channel:
# the placer put half of it north of the cluster, and those nets crossed the upper
# macros, which block Metal2 to Metal4, with detours of several hundred um.
set gain_channel 160.0
# Vertical nets between the gain channel and the band pass only between the two macros
# of a row, which overflowed at 20 um.
set gain_gap 60.0
# The history channel's nets reach the band through the N2 row's gap at the corridor,
# which overflowed beside the pass-through bus. Each history pair stands this much
# further out, and about 300 um of open ground stays at each end.
set history_spread 90.0

# PINS
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}

# POWER GRID
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 37.8
# Each Metal5 strap lies on a rail of its own net (VSS on even row edges, VDD on odd
# ones), so no stacked via from a rail meets a strap of the other net. Straps of one
# net are 18 rows apart and the two nets 9 rows.
set strap_m5_width 2.2
set strap_m5_pitch 68.04
set strap_m5_offset 37.8
set sram_strap_width 2.2
set sram_strap_pitch 12.0

# SCAN
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fs}
set scan_out_buffer sg13g2_buf_2

# PLACEMENT
set place_density 0.60
set place_setup_margin 0.05
set place_repair_tns 100
set place_max_utilization 70
# Sites of padding on each side of a cell in a macro pin channel, which keeps the
# channels about half empty for later buffers.
set channel_padding 2
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# CLOCK TREE
set port_buffer_cell sg13g2_buf_4
# The Liberty's fanout limit of 8 binds every level of the tree.
set cts_cluster_size 8
set sram_tap_cell sg13g2_buf_4
set clock_delay_cell sg13g2_buf_2
# The SRAMs' clock leads the mean register arrival by at least these figures at each
# corner (doc/spec.rst, clock offset of the SRAMs). The branch is trimmed a buffer at a
# time until both leads are met with the guard, which covers the spread between the
# trim's estimate and the extracted tree.
set sram_lead_slow 0.90
set sram_lead_fast 0.42
set sram_lead_guard 0.04
# Above this slow-corner lead the macros' write paths lose more than they need to give.
set sram_lead_max 1.40
# The trim and the repairs after it estimate the tree's wires with Metal4's resistance
# and capacitance. Run 18's routed tree lay 21, 22, 25 and 31% on Metal2 to Metal5 by
# length, its trunks on Metal4 and Metal5, and the platform's clock wire figure (2.49
# ohm/um) had put its lead 0.10 ns over the extraction at both corners. The tree itself
# is still built on the platform's figure: built on Metal4's, it routed 0.2 ns short of
# its trimmed lead (run 20).
set clock_wire_layer Metal4
set cts_setup_margin 0.05
# Extracted wires, and the slow corner's larger RC at sign-off, give slower edges than
# the estimates that repair works on.
set slew_margin 25
set cap_margin 10
set hold_margin 0.02
set sram_hold_margin 0.10
set sdc_hold_uncertainty 0.04      ;# as constraints/func.sdc sets it
set hold_buffer_percent 10

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
# Global routing overflowed by a track here and there in the vertical passages beside
# the macros, where no cell needs Metal2 for its pins. Metal2 keeps the same share
# back as Metal3, since the detailed route converges within two passes.
set layer_adjustment {Metal2 0.4 Metal3 0.4 Metal4 0.15 Metal5 0.15}
# Setup reads worse on global routes than on extracted wires, so only a larger miss
# is repaired there.
set route_setup_limit -0.10
# Gcells over their adjusted capacity that may stay before detailed routing. From 3 to
# 85 of them, at the channel mouths and in the gain row's gap, stayed one or two tracks
# over from run to run, each with free tracks, and the detailed router routed them all
# with no violation. More points to a placement to mend first.
set route_overflow_limit 120

# DETAILED ROUTING
# TopMetal1 carries only the grid and TopMetal2 belongs to the chip.
set detail_bottom_layer Metal1
set detail_top_layer Metal5
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# FILL
# Fill cells alone: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS
# The kit's own layouts, merged with the platform's layer map.
set layout_tech $platform/sg13g2.lyt
set layout_map $platform/sg13g2.map
set layout_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend layout_files $kit/sg13g2_sram/gds/$master.gds
}
