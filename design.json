{
  "top": "ptb",
  "files": [
    "rtl/ptb_cfg_pkg.sv",
    "rtl/ptb_pkg.sv",
    "rtl/ptb.sv",
    "rtl/ptb_allocator.sv",
    "rtl/ptb_allocator_bank.sv",
    "rtl/ptb_arbiter.sv",
    "rtl/ptb_cfg.sv",
    "rtl/ptb_cfg_ahb.sv",
    "rtl/ptb_cfg_event_counter.sv",
    "rtl/ptb_cfg_link.sv",
    "rtl/ptb_cfg_regs.sv",
    "rtl/ptb_chi_ingress.sv",
    "rtl/ptb_clock_gate.sv",
    "rtl/ptb_credit_counter.sv",
    "rtl/ptb_credit_return.sv",
    "rtl/ptb_data_picker.sv",
    "rtl/ptb_datapath.sv",
    "rtl/ptb_host_ingress.sv",
    "rtl/ptb_in_queue.sv",
    "rtl/ptb_index_copies.sv",
    "rtl/ptb_line_buffer.sv",
    "rtl/ptb_opcode_map.sv",
    "rtl/ptb_out_queue.sv",
    "rtl/ptb_picker.sv",
    "rtl/ptb_regfile_128x64.sv",
    "rtl/ptb_reset_sync.sv",
    "rtl/ptb_sync.sv",
    "rtl/ptb_tracker.sv",
    "rtl/ptb_tracker_entry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ptb_tb",
    "files": [
      "tb/ptb_bench_pkg.sv",
      "tb/ptb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ledger",
      "+test=stale",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure",
      "+test=full",
      "+test=pairs",
      "+test=tables",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptb_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
    "documents": [
      "CPU Load-Store Queue Interview: Forwarding, Disambiguation, and Replay"
    ]
  }
}
