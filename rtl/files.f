rtl/anteater_pkg.sv
rtl/raster_pos.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x48.sv
rtl/sram_256x32.sv
rtl/sram_64x64.sv
rtl/fs_pipe.sv
rtl/cfg_derive.sv
rtl/ahb_regs.sv
rtl/reg_bridge.sv
rtl/frame_ctrl.sv
rtl/lum_meter.sv
rtl/tile_history.sv
rtl/flash_predictor.sv
rtl/tile_walker.sv
rtl/gain_ctrl.sv
rtl/gain_interp.sv
rtl/pixel_limiter.sv
rtl/out_format.sv
rtl/anteater.sv
