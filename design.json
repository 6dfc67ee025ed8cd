{
  "top": "lakeshore_mdp",
  "files": [
    "rtl/lakeshore_mdp.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_control.sv",
    "rtl/lane_counters.sv",
    "rtl/lane_extract.sv",
    "rtl/lane_extractor.sv",
    "rtl/lane_field.sv",
    "rtl/lane_record.sv",
    "rtl/lane_template.sv",
    "rtl/mdp_axi.sv",
    "rtl/mdp_axi_registers.sv",
    "rtl/mdp_bus_stop.sv",
    "rtl/mdp_clock_gen.sv",
    "rtl/mdp_clock_mux.sv",
    "rtl/mdp_clock_register.sv",
    "rtl/mdp_crossbar.sv",
    "rtl/mdp_fifo.sv",
    "rtl/mdp_framer.sv",
    "rtl/mdp_framer_counters.sv",
    "rtl/mdp_ingest.sv",
    "rtl/mdp_lane.sv",
    "rtl/mdp_lane_divider.sv",
    "rtl/mdp_next_start.sv",
    "rtl/mdp_reset_align.sv",
    "rtl/mdp_reset_delay.sv",
    "rtl/mdp_reset_sync.sv",
    "rtl/mdp_slot_grant.sv",
    "rtl/mdp_sram_fifo.sv",
    "rtl/mdp_sram_template.sv",
    "rtl/mdp_template_store.sv",
    "rtl/mdp_write_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lakeshore_mdp_tb",
    "files": [
      "model/mdp_model_pkg.sv",
      "tb/mdp_tb_pkg.sv",
      "tb/mdp_feed_source.sv",
      "tb/mdp_axi_master.sv",
      "tb/mdp_book_builder.sv",
      "tb/lakeshore_mdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=mixed",
      "+test=framing",
      "+test=starve",
      "+test=template",
      "+test=reset_n",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=order",
      "+test=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdp_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "mdp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_messages_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
