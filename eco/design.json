{
  "top": "mildura_ldec",
  "files": [
    "build/eco/src/rtl/bist_sequencer.sv",
    "build/eco/src/rtl/candidate_generator.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/codeword_buffer.sv",
    "build/eco/src/rtl/config_transfer.sv",
    "build/eco/src/rtl/constraint_checker.sv",
    "build/eco/src/rtl/counter_snapshot.sv",
    "build/eco/src/rtl/dispatch.sv",
    "build/eco/src/rtl/engine.sv",
    "build/eco/src/rtl/intake.sv",
    "build/eco/src/rtl/list_store.sv",
    "build/eco/src/rtl/llr_combiner.sv",
    "build/eco/src/rtl/lrp_finder.sv",
    "build/eco/src/rtl/mbist_collar.sv",
    "build/eco/src/rtl/metric_sorter.sv",
    "build/eco/src/rtl/output_merge.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x34.sv",
    "build/eco/src/rtl/status_counters.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/tap_controller.sv",
    "build/eco/src/rtl/mildura_ldec.sv"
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
      "build/eco/src/tb/mildura_ldec_tb.sv"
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
      "+test=bist_fault,bist_mask_hold +bist_fault=u_buffer,u_list_store +bank_fault=engine[3].u_engine.u_list_store.u_list1"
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
