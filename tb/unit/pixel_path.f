--timescale 1ns/1ps
rtl/anteater_pkg.sv
rtl/raster_pos.sv
rtl/gain_interp.sv
rtl/pixel_limiter.sv
rtl/out_format.sv
tb/unit/tb_pixel_path.sv
