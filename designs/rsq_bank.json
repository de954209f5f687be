{
  "top": "rsq_bank",
  "files": [
    "rtl/rsq_fadd_lzc.v",
    "rtl/rsq_fadd_adder.v",
    "rtl/rsq_fadd.v",
    "rtl/rsq_bank_fifo.v",
    "rtl/rsq_bank_arbiter.v",
    "rtl/rsq_bank_credit.v",
    "rtl/rsq_bank_pass.v",
    "rtl/rsq_bank.v",
    "rtl/rsq_rf128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsq_tb",
    "files": [
      "rtl/rsq_top.v",
      "rtl/rsq_top_aon.v",
      "rtl/rsq_top_apb.v",
      "rtl/rsq_top_regs.v",
      "rtl/rsq_top_spine.v",
      "rtl/rsq_top_drain.v",
      "rtl/rsq_icg.v",
      "rtl/rsq_sync.v",
      "rtl/rsq_seq_front.v",
      "rtl/rsq_seq_table.v",
      "rtl/rsq_seq_pick.v",
      "rtl/rsq_seq_queue.v",
      "rtl/rsq_seq_desc.v",
      "rtl/rsq_seq_step.v",
      "rtl/rsq_seq_drain.v",
      "rtl/rsq_seq_events.v",
      "rtl/rsq_seq.v",
      "rtl/rsq_ram64x28.v",
      "tb/rsq_tb_apb.sv",
      "tb/rsq_tb_l2.sv",
      "tb/rsq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=data",
      "+test=wake",
      "+test=late_credit",
      "+test=bank_pair",
      "+test=barrier",
      "+test=reset",
      "+test=errors",
      "+test=review",
      "+test=apb",
      "+test=idle"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": null,
  "model": "model/chain.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/rsq_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
