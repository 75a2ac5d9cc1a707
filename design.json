{
  "top": "iport",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/data_mem.v",
    "rtl/sideband_mem.v",
    "rtl/route_table_mem.v",
    "rtl/iport.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "rx_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "iport_tb",
    "files": ["tb/iport_model.sv", "tb/iport_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iport_model.sv",
  "macros": ["sram2p_256x64", "sram2p_256x32", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
