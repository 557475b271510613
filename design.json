{
  "top": "zander_ha",
  "files": [
    "rtl/zander_ha.sv",
    "rtl/zha_addr_map.sv",
    "rtl/zha_adp_link.sv",
    "rtl/zha_clock_gate.sv",
    "rtl/zha_ctrl.sv",
    "rtl/zha_ctrl_port.sv",
    "rtl/zha_egress.sv",
    "rtl/zha_fab_link.sv",
    "rtl/zha_pw_order.sv",
    "rtl/zha_reset_sync.sv",
    "rtl/zha_rob.sv",
    "rtl/zha_rob_bank.sv",
    "rtl/zha_rob_drain.sv",
    "rtl/zha_rob_stream.sv",
    "rtl/zha_rob_tracker.sv",
    "rtl/zha_rob_wtable.sv",
    "rtl/zha_splitter.sv",
    "rtl/zha_splitter_queue.sv",
    "rtl/zha_splitter_slots.sv",
    "rtl/zha_sram_256x32.sv",
    "rtl/zha_sram_256x34.sv",
    "rtl/zha_sram_256x64.sv",
    "rtl/zha_sram_port.sv",
    "rtl/zha_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "csr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zha_tb",
    "files": [
      "model/zha_ref_model.sv",
      "tb/zha_tb_pkg.sv",
      "tb/zha_fabric_agent.sv",
      "tb/zha_adapter_agent.sv",
      "tb/zha_csr_agent.sv",
      "tb/zha_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=ordering +seed=1",
      "+test=ordering +seed=2",
      "+test=latency +seed=1",
      "+test=latency +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=workload +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zha_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
