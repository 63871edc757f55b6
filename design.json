{
  "top": "fluorite",
  "files": [
    "rtl/fluorite_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32_2p.sv",
    "rtl/switch_net.sv",
    "rtl/operand_regs.sv",
    "rtl/vmac.sv",
    "rtl/valu.sv",
    "rtl/pack_net.sv",
    "rtl/agu.sv",
    "rtl/sequencer.sv",
    "rtl/core_regs.sv",
    "rtl/loader.sv",
    "rtl/emit_queue.sv",
    "rtl/dsp_core.sv",
    "rtl/bus_slice.sv",
    "rtl/stream_fifo.sv",
    "rtl/packet_router.sv",
    "rtl/output_merge.sv",
    "rtl/fluorite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "stream_clk",
      "period_ns": 18.518,
      "target_ns": 18.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "stream_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fluorite_tb",
    "files": [
      "tb/fluorite_tb_pkg.sv",
      "tb/axis_protocol_checker.sv",
      "tb/fluorite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=units",
      "+test=startup,status_pc,saturation,saturation_status",
      "+test=halts",
      "+test=stalls",
      "+test=halves,output_rate,status_capture,status_halt",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=stream_reset,stream_flush"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fluorite_model.c",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fluorite_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_cycles_per_sample",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a DSP Chip for Portable Multimedia Applications",
      "On Implementation of MPEG-2 like Real-Time Parallel Media Applications on MDSP SoC Cradle Architecture"
    ]
  }
}
