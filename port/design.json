{
  "top": "bolan_sched",
  "files": [
    "build/grade11/src/rtl/bolan_sync.sv",
    "build/grade11/src/rtl/bolan_reset_sync.sv",
    "build/grade11/src/rtl/bolan_clock_gate.sv",
    "build/grade11/src/rtl/bolan_backlog_ram.sv",
    "build/grade11/src/rtl/bolan_slot_timer.sv",
    "build/grade11/src/rtl/bolan_ingress.sv",
    "build/grade11/src/rtl/bolan_weights.sv",
    "build/grade11/src/rtl/bolan_diag_sum.sv",
    "build/grade11/src/rtl/bolan_prepare.sv",
    "build/grade11/src/rtl/bolan_wavefront.sv",
    "build/grade11/src/rtl/bolan_merge.sv",
    "build/grade11/src/rtl/bolan_csr.sv",
    "build/grade11/src/rtl/bolan_csr_port.sv",
    "build/grade11/src/rtl/bolan_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sched_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "sched_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bolan_sched_tb",
    "files": [
      "tb/bolan_sched_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade11/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +vectors=build/grade11/src/tests/cases/workload.vec",
      "+test=random +seed=1 +vectors=build/grade11/src/tests/cases/random_1.vec",
      "+test=random +seed=2 +vectors=build/grade11/src/tests/cases/random_2.vec",
      "+test=sched_reset +vectors=build/grade11/src/tests/cases/sched_reset.vec",
      "+test=cfg_reset +vectors=build/grade11/src/tests/cases/cfg_reset.vec",
      "+test=registers +vectors=build/grade11/src/tests/cases/registers.vec",
      "+test=backpressure +vectors=build/grade11/src/tests/cases/backpressure.vec",
      "+test=parity +vectors=build/grade11/src/tests/cases/parity.vec",
      "+test=saturation +vectors=build/grade11/src/tests/cases/saturation.vec",
      "+test=small_queues +vectors=build/grade11/src/tests/cases/small_queues.vec",
      "+test=displacement +vectors=build/grade11/src/tests/cases/displacement.vec",
      "+test=sweep +vectors=build/grade11/src/tests/cases/sweep.vec"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade11/src/model/bolan_model.py",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bolan_sched_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": 281.6
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Backlog Aware Scheduling for Large Buffered Crossbar Switches",
      "Reduced Complexity Input Buffered Switches"
    ]
  }
}
