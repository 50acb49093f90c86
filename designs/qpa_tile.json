{
  "top": "qpa_tile",
  "files": [
    "rtl/common/qpa_clock_gate.sv",
    "rtl/tile/qpa_add_lzc.sv",
    "rtl/tile/qpa_add_pipe.sv",
    "rtl/tile/qpa_broadcast_reg.sv",
    "rtl/tile/qpa_decode.sv",
    "rtl/tile/qpa_mul_booth_encode.sv",
    "rtl/tile/qpa_mul_booth_row.sv",
    "rtl/tile/qpa_mul_compress.sv",
    "rtl/tile/qpa_mul_csa.sv",
    "rtl/tile/qpa_mul_round.sv",
    "rtl/tile/qpa_multiplier.sv",
    "rtl/tile/qpa_regfile.sv",
    "rtl/tile/qpa_result_chain.sv",
    "rtl/tile/qpa_rsqrt_seed.sv",
    "rtl/tile/qpa_seed_table.sv",
    "rtl/tile/qpa_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": null,
  "bench": {
    "top": "qpa_array_tb",
    "files": [
      "rtl/common/qpa_clock_mux.sv",
      "rtl/common/qpa_reset_sync.sv",
      "rtl/common/qpa_sram_256x128.sv",
      "rtl/common/qpa_sram_256x64.sv",
      "rtl/top/qpa_array.sv",
      "rtl/top/qpa_broadcast_memory.sv",
      "rtl/top/qpa_bundle_register.sv",
      "rtl/top/qpa_clock_reset.sv",
      "rtl/top/qpa_collector.sv",
      "rtl/top/qpa_control_regs.sv",
      "rtl/top/qpa_event_counter.sv",
      "rtl/top/qpa_program_memory.sv",
      "rtl/top/qpa_sequencer.sv",
      "rtl/top/qpa_stream_in.sv",
      "rtl/top/qpa_status_hold.sv",
      "rtl/top/qpa_stream_out.sv",
      "tb/qpa_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.north_row[0].u_north_tile",
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=backpressure +seed=3",
      "+test=spacing",
      "+test=random +seed=1",
      "+test=random +seed=2 +phase=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/qpa_tile.tcl",
    "sdc": [
      "constraints/qpa_tile.sdc"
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
