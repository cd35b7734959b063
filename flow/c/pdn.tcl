source flow/c/settings.tcl
source flow/open.tcl

read_db $results/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins, by stacked
# vias. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# A grid of their own, since they run along the rails and the channel repair of the
# rail grid would take them for gaps.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -offset $strap_m5_offset
add_pdn_stripe -grid straps -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
# One row of cuts, the same as the rails' own stacked via where a strap crosses
# TopMetal1. The default two rows abut that via's cuts, which breaks TopVia1 spacing.
add_pdn_connect -grid straps -layers {Metal5 TopMetal1} -max_rows 1

# SRAM GRID
# The memories' supply pins run upright on Metal4 along their pin edge, so dense Metal5
# straps cross them there.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
