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
