{
  "top": "gbs_top",
  "files": [
    "rtl/gbs_pkg.sv",
    "rtl/cells/gbs_check_enable.sv",
    "rtl/cells/gbs_clock_gate.sv",
    "rtl/cells/gbs_reset_sync.sv",
    "rtl/cells/gbs_sync2.sv",
    "rtl/mem/gbs_ram256x64.sv",
    "rtl/mem/gbs_rf64x64.sv",
    "rtl/partition/gbs_bucket_buffer.sv",
    "rtl/partition/gbs_bucket_loader.sv",
    "rtl/partition/gbs_line_packer.sv",
    "rtl/partition/gbs_line_queue.sv",
    "rtl/partition/gbs_row_input.sv",
    "rtl/partition/gbs_sort_engine.sv",
    "rtl/partition/gbs_sort_histogram.sv",
    "rtl/partition/gbs_sort_prefix.sv",
    "rtl/partition/gbs_tail_pipeline.sv",
    "rtl/top/gbs_ahb_block.sv",
    "rtl/top/gbs_ahb_bridge.sv",
    "rtl/top/gbs_ahb_slave.sv",
    "rtl/top/gbs_desc_table.sv",
    "rtl/top/gbs_distributor.sv",
    "rtl/top/gbs_line_merge.sv",
    "rtl/top/gbs_line_skid.sv",
    "rtl/top/gbs_regs.sv",
    "rtl/top/gbs_row_fifo.sv",
    "rtl/top/gbs_row_ingress.sv",
    "rtl/gbs_partition.sv",
    "rtl/gbs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fab_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbs_tb",
    "files": [
      "tb/gbs_model_pkg.sv",
      "tb/gbs_ahb_master.sv",
      "tb/gbs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=merge +seed=1",
      "+test=buckets +seed=1",
      "+test=endmark +seed=1",
      "+test=stray +seed=1",
      "+test=core_reset +seed=1",
      "+test=fab_reset +seed=1",
      "+test=backpressure +seed=1",
      "+test=pass2 +seed=1",
      "+test=desc +seed=1",
      "+test=ahb +seed=1",
      "+test=reset_pulse +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gbs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "gbs_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/gbs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "generated": "by scripts/grade_designs.py from designs/gbs_top.json for grade g125: make designs"
}
