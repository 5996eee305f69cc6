{
  "top": "granulite_chip",
  "files": [
    "rtl/granulite_pkg.sv",
    "rtl/chunk_pool.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/control_regs.sv",
    "rtl/display_list.sv",
    "rtl/display_timing.sv",
    "rtl/flash_master.sv",
    "rtl/granulite_chip.sv",
    "rtl/granulite_core.sv",
    "rtl/host_bridge.sv",
    "rtl/host_spi_target.sv",
    "rtl/line_decoder.sv",
    "rtl/line_encoder.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/render_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/scanout_decoder.sv",
    "rtl/scanout_reader.sv",
    "rtl/sram_display_list.sv",
    "rtl/sram_line_buffer.sv",
    "rtl/sram_render_buffer.sv",
    "rtl/sram_tile_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_decoder.sv",
    "rtl/tile_encoder.sv",
    "rtl/tile_scheduler.sv",
    "rtl/tile_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "spi_sck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk_in",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "granulite_tb",
    "files": [
      "tb/granulite_tb_pkg.sv",
      "tb/sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv",
      "tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/flash_model.sv",
      "tb/panel_monitor.sv",
      "tb/granulite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=draw +case=draw",
      "+test=pool +case=pool",
      "+test=resets",
      "+test=lock",
      "+test=batches +case=batches",
      "+test=display",
      "+test=mbist",
      "+test=mbist_stuck",
      "+test=spi",
      "+test=watchface +case=watchface"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/granulite_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
