{
  "top": "alnair_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/alnair_lsu.sv",
    "rtl/bank.sv",
    "rtl/clock_gate.sv",
    "rtl/csr_target.sv",
    "rtl/fabric_port.sv",
    "rtl/lsu_slice.sv",
    "rtl/pointer_loop.sv",
    "rtl/queue_state.sv",
    "rtl/regfile_128x64.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/response_stage.sv",
    "rtl/slot_port.sv",
    "rtl/squash_tracker.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_arbiter.sv",
    "rtl/stream_engine.sv",
    "rtl/sync.sv",
    "rtl/top_registers.sv",
    "rtl/xbar_request.sv",
    "rtl/xbar_response.sv",
    "rtl/xbar_response_half.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alnair_lsu_tb",
    "files": [
      "tb/lsu_reference.sv",
      "tb/alnair_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls",
      "+test=collisions",
      "+test=replay",
      "+test=engines",
      "+test=registers",
      "+test=resets",
      "+test=queues",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/alnair_lsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
