{
  "top": "iport",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/data_mem.v",
    "rtl/sideband_mem.v",
    "rtl/route_table_mem.v",
    "rtl/reset_control.v",
    "rtl/async_fifo.v",
    "rtl/link_ingress.v",
    "rtl/config_regs.v",
    "rtl/header_decode.v",
    "rtl/route_queue.v",
    "rtl/route_lookup.v",
    "rtl/hop_dimension.v",
    "rtl/hop_choice.v",
    "rtl/congestion_tracker.v",
    "rtl/route_unit.v",
    "rtl/round_robin.v",
    "rtl/write_control.v",
    "rtl/sideband_write_buffer.v",
    "rtl/lookahead.v",
    "rtl/read_control.v",
    "rtl/prefetch_bank.v",
    "rtl/skip_lookup.v",
    "rtl/request_control.v",
    "rtl/grant_control.v",
    "rtl/credit_return.v",
    "rtl/xbar_output.v",
    "rtl/vc_buffer.v",
    "rtl/iport.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iport_tb",
    "files": [
      "tb/iport_model.sv",
      "tb/iport_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deroute",
      "+test=config",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=3 +resets",
      "+test=output_vc",
      "+test=advance_stress +seed=92",
      "+test=long_link +round_trip_ns=256",
      "+test=overflow",
      "+test=double_reset",
      "+test=allocator_latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iport_model.sv",
  "macros": [
    "sram2p_256x64",
    "sram2p_256x32",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
