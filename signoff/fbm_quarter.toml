include = "signoff/fbm_quarter.limits.toml"
design = "designs/fbm_quarter.json"

[files]
synth = "build/fbm_quarter/synth/synth.v"
odb = "build/fbm_quarter/final/final.odb"
gds = "build/fbm_quarter/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/fbm_quarter.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbm_quarter.sdc"]

# The frame stream crosses the top only through its port buffers: 3.5 ns outside the top and 0.5 ns of buffer.
[[timing.port]]
name = "fs_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port faces a flop in the top: 6.0 ns for that flop and the wire into the band, 3.7 ns inside.
[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["g_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which no cell meets; the SDC holds these pins to 0.064 pF"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the quarter has no reset synchronizer to bypass and its clock gates take scan_en, so test_mode is declared for the chip's test controller only"

# The turn run checks the bank arbiter inside each quarter, which the design's bench must not
# reach, and the design's bench already holds its twelve runs. The top would simulate the same
# RTL again, so the run is listed at this level only.
[[extra_bench]]
top = "fbm_tb"
files = ["rtl/fbm.sv", "rtl/fbm_axi_slave.sv", "rtl/fbm_capture_fifo.sv", "rtl/fbm_frame_event_queue.sv", "rtl/fbm_free_list.sv",
         "rtl/fbm_gather_seq.sv", "rtl/fbm_output_merge.sv", "rtl/fbm_page_table.sv", "rtl/fbm_regs.sv", "rtl/fbm_regs_counter.sv",
         "rtl/fbm_reset_sync.sv", "rtl/fbm_roi_intake.sv", "rtl/fbm_row_generator.sv",
         "tb/fbm_tb_pkg.sv", "tb/fbm_link_check.sv", "tb/fbm_turn_check.sv", "tb/fbm_tb.sv"]
defines = ["FBM_TURN_CHECK"]
plusargs = ["+test=turn +seed=13"]
