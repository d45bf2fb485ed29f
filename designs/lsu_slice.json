{
  "top": "lsu_slice",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/squash_tracker.sv",
    "rtl/queue_state.sv",
    "rtl/pointer_loop.sv",
    "rtl/bank.sv",
    "rtl/response_stage.sv",
    "rtl/csr_target.sv",
    "rtl/lsu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alnair_lsu_tb",
    "files": [
      "rtl/alnair_lsu.sv",
      "rtl/fabric_port.sv",
      "rtl/regfile_128x64.sv",
      "rtl/register_port.sv",
      "rtl/reset_sync.sv",
      "rtl/slot_port.sv",
      "rtl/stream_arbiter.sv",
      "rtl/stream_engine.sv",
      "rtl/sync.sv",
      "rtl/top_registers.sv",
      "rtl/xbar_request.sv",
      "rtl/xbar_response.sv",
      "rtl/xbar_response_half.sv",
      "macros/fakeregfile_128x64.v",
      "tb/lsu_reference.sv",
      "tb/alnair_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsu_slice.func.sdc"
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
