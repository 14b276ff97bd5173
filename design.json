{
  "top": "mirepoix_txs",
  "files": [
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_handshake.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sram_256x64.sv",
    "rtl/txs_sram_256x32.sv",
    "rtl/txs_bank_port.sv",
    "rtl/txs_skid.sv",
    "rtl/txs_hotset_list.sv",
    "rtl/txs_hotset_entry.sv",
    "rtl/txs_pick.sv",
    "rtl/txs_hotset.sv",
    "rtl/txs_context.sv",
    "rtl/txs_ingress.sv",
    "rtl/txs_list_walk.sv",
    "rtl/txs_builder.sv",
    "rtl/txs_apb.sv",
    "rtl/txs_idle.sv",
    "rtl/mirepoix_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "pclk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mirepoix_txs_tb",
    "files": ["tb/txs_tb_pkg.sv", "tb/mirepoix_txs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=streams",
      "+test=order",
      "+test=drr",
      "+test=r2t",
      "+test=refill",
      "+test=backpressure",
      "+test=wake",
      "+test=apb",
      "+test=resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txs_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "header_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
