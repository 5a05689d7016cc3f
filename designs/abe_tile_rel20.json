{
  "top": "abe_tile",
  "files": [
    "rtl/abe_pkg.sv",
    "rtl/lib/abe_clock_gate.sv",
    "rtl/tile/abe_tile.sv",
    "rtl/tile/abe_tile_check_arm.sv",
    "rtl/tile/abe_tile_accumulator.sv",
    "rtl/tile/abe_tile_bank_update.sv",
    "rtl/tile/abe_tile_chain_add.sv",
    "rtl/tile/abe_tile_fp32_add.sv",
    "rtl/tile/abe_tile_kv.sv",
    "rtl/tile/abe_tile_lanes.sv",
    "rtl/tile/abe_tile_multiplier.sv",
    "rtl/tile/abe_tile_own_queue.sv",
    "rtl/tile/abe_tile_promote.sv",
    "rtl/tile/abe_tile_slices.sv",
    "rtl/tile/abe_tile_window_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": null,
  "bench": {
    "top": "abe_tb",
    "files": [
      "rtl/lib/abe_reset_sync.sv",
      "rtl/lib/abe_sram_128x64.sv",
      "rtl/lib/abe_sram_256x256.sv",
      "rtl/lib/abe_sram_256x64.sv",
      "rtl/engine/abe_block_queue.sv",
      "rtl/engine/abe_chain_head.sv",
      "rtl/engine/abe_core_reset.sv",
      "rtl/engine/abe_drain_buffer.sv",
      "rtl/engine/abe_e4m3_quant.sv",
      "rtl/engine/abe_engine.sv",
      "rtl/engine/abe_exp2_approx.sv",
      "rtl/engine/abe_fp32_add.sv",
      "rtl/engine/abe_fp32_mul.sv",
      "rtl/engine/abe_fp32_normalize.sv",
      "rtl/engine/abe_fp32_pack.sv",
      "rtl/engine/abe_job_control.sv",
      "rtl/engine/abe_key_store.sv",
      "rtl/engine/abe_kv_prefetch.sv",
      "rtl/engine/abe_load_port.sv",
      "rtl/engine/abe_lsed_store.sv",
      "rtl/engine/abe_psds.sv",
      "rtl/engine/abe_psds_lane.sv",
      "rtl/engine/abe_query_fifo.sv",
      "rtl/engine/abe_regfile.sv",
      "rtl/engine/abe_row_return.sv",
      "rtl/engine/abe_scan_return.sv",
      "rtl/engine/abe_store_port.sv",
      "rtl/engine/abe_window_unpack.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/abe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=scales",
      "+test=zero_sat",
      "+test=store_stall",
      "+test=descriptor_rewrite",
      "+test=axi_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=short",
      "+test=odd_keys"
    ],
    "defines": [
      "ABE_CHECKS_AFTER_RESET"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/abe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rel20/abe_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
