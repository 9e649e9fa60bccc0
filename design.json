{
  "top": "millau_dnm",
  "files": [
    "rtl/dnm_pkg.sv",
    "rtl/dnm_action_ram.sv",
    "rtl/dnm_bank.sv",
    "rtl/dnm_bank_channel.sv",
    "rtl/dnm_clock_gate.sv",
    "rtl/dnm_complete.sv",
    "rtl/dnm_ctx_ram.sv",
    "rtl/dnm_edge_ram.sv",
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
    "rtl/millau_dnm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "millau_dnm_tb",
    "files": [
      "tb/millau_dnm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/known_answers.txt"
    ],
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
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "pll_1g",
    "dnm_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/millau_dnm/block.mk",
    "sdc": [
      "sdc/millau_dnm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_1000_names",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}