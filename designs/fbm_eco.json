{
  "top": "fbm",
  "files": [
    "build/eco/rtl/fbm.sv",
    "build/eco/rtl/fbm_axi_slave.sv",
    "build/eco/rtl/fbm_bank_arbiter.sv",
    "build/eco/rtl/fbm_capture_fifo.sv",
    "build/eco/rtl/fbm_clock_gate.sv",
    "build/eco/rtl/fbm_frame_event_queue.sv",
    "build/eco/rtl/fbm_frame_writer.sv",
    "build/eco/rtl/fbm_free_list.sv",
    "build/eco/rtl/fbm_gather_seq.sv",
    "build/eco/rtl/fbm_output_merge.sv",
    "build/eco/rtl/fbm_page_table.sv",
    "build/eco/rtl/fbm_quarter.sv",
    "build/eco/rtl/fbm_read_lane.sv",
    "build/eco/rtl/fbm_regs.sv",
    "build/eco/rtl/fbm_regs_counter.sv",
    "build/eco/rtl/fbm_reset_sync.sv",
    "build/eco/rtl/fbm_return_buffer.sv",
    "build/eco/rtl/fbm_return_mux.sv",
    "build/eco/rtl/fbm_roi_intake.sv",
    "build/eco/rtl/fbm_row_generator.sv",
    "build/eco/rtl/fbm_sram_1024x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "axi_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbm_tb",
    "files": [
      "build/eco/tb/fbm_tb_pkg.sv",
      "build/eco/tb/fbm_link_check.sv",
      "build/eco/tb/fbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=latency +seed=3",
      "+test=leak +seed=4",
      "+test=lag +seed=5",
      "+test=credits +seed=6",
      "+test=age +seed=7",
      "+test=overlap +seed=8",
      "+test=framing +seed=9",
      "+test=mix +seed=10",
      "+test=registers +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "fbm_quarter"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/fbm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}