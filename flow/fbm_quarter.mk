fbm_quarter_TOP := fbm_quarter
fbm_quarter_RTL := rtl/fbm_quarter.sv rtl/fbm_frame_writer.sv rtl/fbm_bank_arbiter.sv rtl/fbm_sram_1024x64.sv \
    rtl/fbm_read_lane.sv rtl/fbm_return_buffer.sv rtl/fbm_return_mux.sv rtl/fbm_clock_gate.sv
fbm_quarter_SDC := flow/sdc/fbm_quarter.sdc
fbm_quarter_SETTINGS := flow/fbm_quarter.tcl
fbm_quarter_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist
fbm_quarter_PERIOD_PS := 10000
