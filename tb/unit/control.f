--timescale 1ns/1ps
rtl/anteater_pkg.sv
rtl/raster_pos.sv
rtl/tile_walker.sv
rtl/frame_ctrl.sv
rtl/gain_ctrl.sv
tb/unit/tb_control.sv
