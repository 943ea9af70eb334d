{
  "top": "gbs_partition",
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
    "rtl/gbs_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gbs_tb",
    "files": [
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
      "rtl/gbs_top.sv",
      "tb/gbs_model_pkg.sv",
      "tb/gbs_ahb_master.sv",
      "tb/gbs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_partition_0",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/gbs_partition_func.sdc"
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
  "generated": "by scripts/grade_designs.py from designs/gbs_partition.json for grade g125: make designs"
}
