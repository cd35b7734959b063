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

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
