{
  "top": "fbm_quarter",
  "files": [
    "rtl/fbm_quarter.sv",
    "rtl/fbm_frame_writer.sv",
    "rtl/fbm_bank_arbiter.sv",
    "rtl/fbm_sram_1024x64.sv",
    "rtl/fbm_read_lane.sv",
    "rtl/fbm_return_buffer.sv",
    "rtl/fbm_return_mux.sv",
    "rtl/fbm_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fbm_tb",
    "files": [
      "rtl/fbm.sv",
      "rtl/fbm_axi_slave.sv",
      "rtl/fbm_capture_fifo.sv",
      "rtl/fbm_frame_event_queue.sv",
      "rtl/fbm_free_list.sv",
      "rtl/fbm_gather_seq.sv",
      "rtl/fbm_output_merge.sv",
      "rtl/fbm_page_table.sv",
      "rtl/fbm_regs.sv",
      "rtl/fbm_regs_counter.sv",
      "rtl/fbm_reset_sync.sv",
      "rtl/fbm_roi_intake.sv",
      "rtl/fbm_row_generator.sv",
      "tb/fbm_tb_pkg.sv",
      "tb/fbm_link_check.sv",
      "tb/fbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quarter0",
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
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/fbm_quarter.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}