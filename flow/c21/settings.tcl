# RELEASE 2.1: SPARE CELLS
# Groups of spare cells fixed among each unit's registers after global placement, so
# that a later change can be made in the metal layers alone. Each group holds the gate
# set below, its share of the unit's spare flops and the ties for their inputs.
set spare_gate_set {
  sg13g2_nand2_1 6
  sg13g2_nor2_1 4
  sg13g2_inv_1 4
  sg13g2_a21oi_1 2
  sg13g2_a22oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_xnor2_1 2
  sg13g2_mux2_1 1
  sg13g2_buf_2 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo

# Groups and flops by unit. The control units carry a change of release 1.3's size,
# and at least as many flops as their free sinks; the pixel path one group each.
set spare_units {
  u_frame_ctrl 9 16
  u_gain_ctrl 9 8
  u_flash_predictor 9 4
  u_reg_bridge 9 8
  u_meter_in 1 2
  u_meter_out 1 2
  u_tile_history 1 2
  u_gain_interp 1 2
  u_pixel_limiter 1 2
  u_out_format 1 2
}

# A spare flop is clocked from the clk_core root, so the tree puts it on an ungated leaf
# beside the unit's registers, and shifts with scan_en like every other flop.
set spare_clock clk_core
set spare_scan_enable scan_en

# Liberty's fanout limit holds on the tie nets too.
set spare_tie_fanout 8

# PLACES
set spare_registers_per_group 4
set spare_row_width 36.0  ;# um of cells in one row of a group
set spare_clearance 10.0  ;# um from blockages, macros, pin channels and the corridor
set spare_spacing 8.0     ;# um between groups
