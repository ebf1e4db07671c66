{
  "top": "crochet_rsq",
  "files": [
    "build/eco/rev3/rtl/rsq_pkg.sv",
    "build/eco/rev3/rtl/rsq_crc_pkg.sv",
    "build/eco/rev3/rtl/crochet_rsq.sv",
    "build/eco/rev3/rtl/rsq_clock_gate.sv",
    "build/eco/rev3/rtl/rsq_clock_mux.sv",
    "build/eco/rev3/rtl/rsq_clock_reset.sv",
    "build/eco/rev3/rtl/rsq_descriptor_queue.sv",
    "build/eco/rev3/rtl/rsq_egress.sv",
    "build/eco/rev3/rtl/rsq_egress_output.sv",
    "build/eco/rev3/rtl/rsq_egress_queue.sv",
    "build/eco/rev3/rtl/rsq_lane.sv",
    "build/eco/rev3/rtl/rsq_lane_info_fifo.sv",
    "build/eco/rev3/rtl/rsq_lane_word_fifo.sv",
    "build/eco/rev3/rtl/rsq_lane_writer.sv",
    "build/eco/rev3/rtl/rsq_page_manager.sv",
    "build/eco/rev3/rtl/rsq_registers.sv",
    "build/eco/rev3/rtl/rsq_registers_lane_counters.sv",
    "build/eco/rev3/rtl/rsq_resequencer.sv",
    "build/eco/rev3/rtl/rsq_resequencer_arbiter.sv",
    "build/eco/rev3/rtl/rsq_resequencer_bitmaps.sv",
    "build/eco/rev3/rtl/rsq_resequencer_intake.sv",
    "build/eco/rev3/rtl/rsq_resequencer_queue.sv",
    "build/eco/rev3/rtl/rsq_resequencer_search.sv",
    "build/eco/rev3/rtl/rsq_resequencer_table.sv",
    "build/eco/rev3/rtl/rsq_ring_node.sv",
    "build/eco/rev3/rtl/rsq_skew_timer.sv",
    "build/eco/rev3/rtl/rsq_sram_32x256.sv",
    "build/eco/rev3/rtl/rsq_sram_32x512.sv",
    "build/eco/rev3/rtl/rsq_sram_8x1024.sv",
    "build/eco/rev3/rtl/rsq_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.659,
      "target_ns": 11.659
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crochet_rsq_tb",
    "files": [
      "build/eco/rev3/tb/rsq_bench_pkg.sv",
      "build/eco/rev3/tb/crochet_rsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/rev3/tests/cases/ordering.txt",
      "build/eco/rev3/tests/cases/registers.txt",
      "build/eco/rev3/tests/cases/timeouts.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=jumbo",
      "+test=resets",
      "+test=ordering",
      "+test=registers",
      "+test=timeouts",
      "+test=ring_reset_rewrite",
      "+test=flush_line_rate",
      "+test=scan_ring",
      "+test=counter_limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/rev3/model/rsq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crochet_rsq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
