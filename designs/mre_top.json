{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_sync2.sv",
    "rtl/mre_sram_256x128.sv",
    "rtl/mre_sram_1r1w_64x256.sv",
    "rtl/mre_parser.sv",
    "rtl/mre_vni_lookup.sv",
    "rtl/mre_lookup_queue.sv",
    "rtl/mre_lookup.sv",
    "rtl/mre_slice_counters.sv",
    "rtl/mre_slice_table_port.sv",
    "rtl/mre_context_file.sv",
    "rtl/mre_node_queue.sv",
    "rtl/mre_member_filter.sv",
    "rtl/mre_copy_emitter.sv",
    "rtl/mre_copy_output.sv",
    "rtl/mre_flood_list.sv",
    "rtl/mre_header_buffer.sv",
    "rtl/mre_walker.sv",
    "rtl/mre_slice.sv",
    "rtl/mre_sram_256x64.sv",
    "rtl/mre_sram_64x256.sv",
    "rtl/mre_vtep_displacement.sv",
    "rtl/mre_crossbar.sv",
    "rtl/mre_register_port.sv",
    "rtl/mre_table_writer.sv",
    "rtl/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=one_copy +then=one_free,walk_rate,walk_writes",
      "+test=flood_all",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=errors +then=vtep_rows,upper_nodes,segment_queue",
      "+test=table_writes",
      "+test=drain",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram_256x128",
    "ram_1r1w_64x256",
    "fakeram_256x64",
    "fakeram7_64x256",
    "mre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mre_top/config.mk",
    "sdc": [
      "constraints/mre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
