{
  "top": "anteater",
  "files": [
    "build/release_3.5/rtl/anteater_pkg.sv",
    "build/release_3.5/rtl/raster_pos.sv",
    "build/release_3.5/rtl/clock_gate.sv",
    "build/release_3.5/rtl/sync_2ff.sv",
    "build/release_3.5/rtl/reset_sync.sv",
    "build/release_3.5/rtl/sram_256x48.sv",
    "build/release_3.5/rtl/sram_256x32.sv",
    "build/release_3.5/rtl/sram_64x64.sv",
    "build/release_3.5/rtl/fs_pipe.sv",
    "build/release_3.5/rtl/cfg_derive.sv",
    "build/release_3.5/rtl/metal_revision.sv",
    "build/release_3.5/rtl/ahb_regs.sv",
    "build/release_3.5/rtl/reg_bridge.sv",
    "build/release_3.5/rtl/frame_ctrl.sv",
    "build/release_3.5/rtl/lum_meter.sv",
    "build/release_3.5/rtl/tile_history.sv",
    "build/release_3.5/rtl/flash_predictor.sv",
    "build/release_3.5/rtl/tile_walker.sv",
    "build/release_3.5/rtl/gain_ctrl.sv",
    "build/release_3.5/rtl/gain_interp.sv",
    "build/release_3.5/rtl/pixel_limiter.sv",
    "build/release_3.5/rtl/out_format.sv",
    "build/release_3.5/rtl/anteater.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_fs",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anteater_tb",
    "files": [
      "build/release_3.5/model/anteater_model.sv",
      "build/release_3.5/tb/anteater_tb_pkg.sv",
      "build/release_3.5/tb/anteater_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=duty",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_fs +then=short_source",
      "+test=reset_min",
      "+test=pairing +then=early_close",
      "+test=stamps",
      "+test=tables",
      "+test=raster +then=dirty_walk",
      "+test=random +seed=1",
      "+test=vblank_zero"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release_3.5/model/anteater_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_d.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
