{
  "top": "qpc_top",
  "files": [
    "rtl/common/qpc_pkg.sv",
    "rtl/common/qpc_sync.sv",
    "rtl/common/qpc_reset_sync.sv",
    "rtl/common/qpc_clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/qpc_ring_node.sv",
    "rtl/slice/qpc_secded_enc.sv",
    "rtl/slice/qpc_secded_dec.sv",
    "rtl/slice/qpc_alloc_rule.sv",
    "rtl/slice/qpc_flow_update.sv",
    "rtl/slice/qpc_desc_queue.sv",
    "rtl/slice/qpc_slice_regs.sv",
    "rtl/slice/qpc_slice.sv",
    "rtl/top/qpc_cpl_intake.sv",
    "rtl/top/qpc_dispatch.sv",
    "rtl/top/qpc_event_fifo.sv",
    "rtl/top/qpc_event_merge.sv",
    "rtl/top/qpc_flow_hash.sv",
    "rtl/top/qpc_icrc.sv",
    "rtl/top/qpc_ingress.sv",
    "rtl/top/qpc_ingress_field.sv",
    "rtl/top/qpc_top_regs.sv",
    "rtl/top/qpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qpc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/qpc_model_pkg.sv",
      "tb/qpc_tb.sv"
    ],
    "inc": [
      "model",
      "tests/cases"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=smoke",
      "+test=reorder",
      "+test=immediates",
      "+test=frames",
      "+test=table",
      "+test=ecc",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=latency",
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/qpc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "qpc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/qpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "hot_qp_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}