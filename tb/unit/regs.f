--timescale 1ns/1ps
rtl/anteater_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/cfg_derive.sv
rtl/ahb_regs.sv
rtl/reg_bridge.sv
tb/unit/tb_regs.sv
