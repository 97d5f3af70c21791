{
  "top": "bolan_sched",
  "files": [
    "rtl/bolan_sync.sv",
    "rtl/bolan_reset_sync.sv",
    "rtl/bolan_clock_gate.sv",
    "rtl/bolan_backlog_ram.sv",
    "rtl/bolan_slot_timer.sv",
    "rtl/bolan_ingress.sv",
    "rtl/bolan_weights.sv",
    "rtl/bolan_diag_sum.sv",
    "rtl/bolan_prepare.sv",
    "rtl/bolan_wavefront.sv",
    "rtl/bolan_merge.sv",
    "rtl/bolan_csr.sv",
    "rtl/bolan_csr_port.sv",
    "rtl/bolan_sched.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sched_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=parity",
      "+test=saturation",
      "+test=small_queues",
      "+test=displacement",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bolan_model.py",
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
