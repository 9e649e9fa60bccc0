{
  "top": "dnm_bank",
  "files": [
    "rtl/dnm_pkg.sv",
    "rtl/dnm_clock_gate.sv",
    "rtl/dnm_edge_ram.sv",
    "rtl/dnm_bank_channel.sv",
    "rtl/dnm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "millau_dnm_tb",
    "files": [
      "rtl/dnm_action_ram.sv",
      "rtl/dnm_complete.sv",
      "rtl/dnm_ctx_ram.sv",
      "rtl/dnm_fifo.sv",
      "rtl/dnm_first_one.sv",
      "rtl/dnm_front.sv",
      "rtl/dnm_label_hash.sv",
      "rtl/dnm_label_split.sv",
      "rtl/dnm_label_window.sv",
      "rtl/dnm_name_queue.sv",
      "rtl/dnm_regs.sv",
      "rtl/dnm_reset_sync.sv",
      "rtl/dnm_resets.sv",
      "rtl/dnm_round_robin.sv",
      "rtl/dnm_sched.sv",
      "rtl/dnm_station.sv",
      "rtl/dnm_step_hash.sv",
      "rtl/dnm_sync.sv",
      "rtl/dnm_table.sv",
      "rtl/millau_dnm.sv",
      "tb/millau_dnm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/known_answers.txt"
    ],
    "instance": "dut.u_bank0",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=labels,full_buckets",
      "+test=table_update",
      "+test=fence,seed_walks",
      "+test=rewrite,rowop_first,row_select",
      "+test=reg_reset,speed_both_resets",
      "+test=handshake_reset,reset_in_realign,capture_power_on,realign_slow",
      "+test=core_reset,sweep_ops,sweep_reset",
      "+test=backpressure,core_reset_access,command_corners",
      "+test=ecc,sweep_names",
      "+test=names,speed_divider,realign_held",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dnm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dnm_bank/block.mk",
    "sdc": [
      "sdc/dnm_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}