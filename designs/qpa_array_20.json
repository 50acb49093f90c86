{
  "top": "qpa_array",
  "files": [
    "build/qpa_20/src/rtl/common/qpa_clock_gate.sv",
    "build/qpa_20/src/rtl/common/qpa_clock_mux.sv",
    "build/qpa_20/src/rtl/common/qpa_reset_sync.sv",
    "build/qpa_20/src/rtl/common/qpa_sram_256x128.sv",
    "build/qpa_20/src/rtl/common/qpa_sram_256x64.sv",
    "build/qpa_20/src/rtl/tile/qpa_add_lzc.sv",
    "build/qpa_20/src/rtl/tile/qpa_add_pipe.sv",
    "build/qpa_20/src/rtl/tile/qpa_broadcast_reg.sv",
    "build/qpa_20/src/rtl/tile/qpa_decode.sv",
    "build/qpa_20/src/rtl/tile/qpa_mul_booth_encode.sv",
    "build/qpa_20/src/rtl/tile/qpa_mul_booth_row.sv",
    "build/qpa_20/src/rtl/tile/qpa_mul_compress.sv",
    "build/qpa_20/src/rtl/tile/qpa_mul_csa.sv",
    "build/qpa_20/src/rtl/tile/qpa_mul_round.sv",
    "build/qpa_20/src/rtl/tile/qpa_multiplier.sv",
    "build/qpa_20/src/rtl/tile/qpa_regfile.sv",
    "build/qpa_20/src/rtl/tile/qpa_result_chain.sv",
    "build/qpa_20/src/rtl/tile/qpa_rsqrt_seed.sv",
    "build/qpa_20/src/rtl/tile/qpa_seed_table.sv",
    "build/qpa_20/src/rtl/tile/qpa_tile.sv",
    "build/qpa_20/src/rtl/top/qpa_array.sv",
    "build/qpa_20/src/rtl/top/qpa_broadcast_memory.sv",
    "build/qpa_20/src/rtl/top/qpa_bundle_register.sv",
    "build/qpa_20/src/rtl/top/qpa_clock_reset.sv",
    "build/qpa_20/src/rtl/top/qpa_collector.sv",
    "build/qpa_20/src/rtl/top/qpa_control_regs.sv",
    "build/qpa_20/src/rtl/top/qpa_event_counter.sv",
    "build/qpa_20/src/rtl/top/qpa_program_memory.sv",
    "build/qpa_20/src/rtl/top/qpa_sequencer.sv",
    "build/qpa_20/src/rtl/top/qpa_stream_in.sv",
    "build/qpa_20/src/rtl/top/qpa_status_hold.sv",
    "build/qpa_20/src/rtl/top/qpa_stream_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qpa_array_tb",
    "files": [
      "build/qpa_20/src/tb/qpa_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/qpa_20/src/tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=backpressure +seed=3",
      "+test=reuse",
      "+test=reset_order",
      "+test=core_reset",
      "+test=cfg_reset +phase=1",
      "+test=start",
      "+test=counters +phase=1 +then=responses",
      "+test=spacing",
      "+test=random +seed=1",
      "+test=random +seed=2 +phase=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/qpa_20/src/model/array.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "qpa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/qpa_array_20.tcl",
    "sdc": [
      "constraints/qpa_array_20.sdc"
    ]
  },
  "goal": {
    "figure": "bench_add_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
