{
  "top": "flit_dll",
  "files": [
    "rtl/flit_dll_pkg.sv",
    "rtl/flit_codec_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/ram_sp_256x256.sv",
    "rtl/ram_sp_256x64.sv",
    "rtl/ram_2clk_64x64.sv",
    "rtl/link_reset.sv",
    "rtl/cfg_decoder.sv",
    "rtl/cfg_queue.sv",
    "rtl/cfg_bridge.sv",
    "rtl/tx_fifo.sv",
    "rtl/script_source.sv",
    "rtl/packer_scheduler.sv",
    "rtl/flit_packer.sv",
    "rtl/script_engine.sv",
    "rtl/replay_store.sv",
    "rtl/replay_seq.sv",
    "rtl/fault_inject.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_line.sv",
    "rtl/rx_line.sv",
    "rtl/rx_trace.sv",
    "rtl/line_regs.sv",
    "rtl/flit_dll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flit_dll_tb",
    "files": [
      "tb/flit_dll_model.sv",
      "tb/flit_dll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=faults",
      "+test=config",
      "+test=core_reset",
      "+test=pclk_reset",
      "+test=window",
      "+test=rx_errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=index_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/flit_dll_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flit_dll_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_pclk_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
