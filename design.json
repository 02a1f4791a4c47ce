{
  "top": "mildura_ldec",
  "files": [
    "rtl/bist_sequencer.sv",
    "rtl/candidate_generator.sv",
    "rtl/clock_gate.sv",
    "rtl/codeword_buffer.sv",
    "rtl/config_transfer.sv",
    "rtl/constraint_checker.sv",
    "rtl/counter_snapshot.sv",
    "rtl/dispatch.sv",
    "rtl/engine.sv",
    "rtl/intake.sv",
    "rtl/list_store.sv",
    "rtl/llr_combiner.sv",
    "rtl/lrp_finder.sv",
    "rtl/mbist_collar.sv",
    "rtl/metric_sorter.sv",
    "rtl/output_merge.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x34.sv",
    "rtl/status_counters.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_controller.sv",
    "rtl/mildura_ldec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mildura_ldec_tb",
    "files": [
      "tb/mildura_ldec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=jitter",
      "+test=burst",
      "+test=overflow",
      "+test=config",
      "+test=empty",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=ring",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +bist_fault=u_buffer,u_list_store +bank_fault=engine[3].u_engine.u_list_store.u_list1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
