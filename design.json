{
  "top": "amu",
  "files": [
    "rtl/amu_pkg.sv",
    "rtl/slice_pkg.sv",
    "rtl/amu.sv",
    "rtl/amu_celllist.sv",
    "rtl/amu_csr.sv",
    "rtl/amu_exchange.sv",
    "rtl/amu_regport.sv",
    "rtl/amu_seq.sv",
    "rtl/amu_slice.sv",
    "rtl/amu_steer.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_alloc.sv",
    "rtl/slice_cells.sv",
    "rtl/slice_depart.sv",
    "rtl/slice_fifo.sv",
    "rtl/slice_memory.sv",
    "rtl/slice_place.sv",
    "rtl/slice_port.sv",
    "rtl/slice_scan.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/xchg_depart.sv",
    "rtl/xchg_rx.sv",
    "rtl/xchg_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amu_tb",
    "files": [
      "tb/sram_upset.sv",
      "tb/amu_ref.sv",
      "tb/amu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_short,reset_core",
      "+test=reset_reg,reset_regport",
      "+test=regs,halo_change",
      "+test=errors,late_marker",
      "+test=credits,scan_parity",
      "+test=backpressure,reset_departures",
      "+test=ordering",
      "+test=overflow",
      "+test=timeout",
      "+test=channel",
      "+test=model_cases"
    ]
  },
  "spec": null,
  "model": "tb/amu_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "amu_slice",
    "amu_exchange"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/amu_func.sdc"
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
