--timescale 1ns/1ps
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/anteater_pkg.sv
rtl/raster_pos.sv
rtl/clock_gate.sv
rtl/lum_meter.sv
rtl/tile_history.sv
rtl/flash_predictor.sv
tb/unit/tb_measure.sv
