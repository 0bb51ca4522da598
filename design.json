{
  "top": "ilkb",
  "files": [
    "rtl/ilkb_crc24.sv",
    "rtl/ilkb_cg.sv",
    "rtl/ilkb_sync.sv",
    "rtl/ilkb_rst_sync.sv",
    "rtl/ilkb_bank.sv",
    "rtl/ilkb_linkmem.sv",
    "rtl/ilkb_rx.sv",
    "rtl/ilkb_free.sv",
    "rtl/ilkb_enq.sv",
    "rtl/ilkb_qtab.sv",
    "rtl/ilkb_buf.sv",
    "rtl/ilkb_sched.sv",
    "rtl/ilkb_deq.sv",
    "rtl/ilkb_txfifo.sv",
    "rtl/ilkb_tx.sv",
    "rtl/ilkb_fc.sv",
    "rtl/ilkb_regs.sv",
    "rtl/ilkb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_b",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_a_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilkb_tb",
    "files": [
      "tb/ilkb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=fullrate",
      "+test=errors,lost_segment",
      "+test=remap",
      "+test=regs,apb_refuse_a",
      "+test=xoff,close_xoff_a,close_order_a,close_owed_b_a",
      "+test=reset_a,burst_short_a,close_owed_a_b",
      "+test=reset_b,close_cut_b,close_owed_b_a_xon",
      "+test=closes,close_once_b,start_held_b",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilkb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ilkb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
