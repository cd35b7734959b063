source flow/d/settings.tcl
source flow/open.tcl

read_db $results/floorplan.odb

# The grid came with stepping C's frame. Only the cells' supply pins are joined here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
