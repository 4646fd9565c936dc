include = "signoff/fbm.limits.toml"
design = "designs/fbm.json"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/fbm/synth/synth.v"
odb = "build/fbm/final/final.odb"
gds = "build/fbm/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "fbm_quarter"
lef = "build/fbm_quarter/views/fbm_quarter.lef"
gds = "build/fbm_quarter/final/final.gds"
lib = { slow = "build/fbm_quarter/views/fbm_quarter_slow_1p08V_125C.lib", typical = "build/fbm_quarter/views/fbm_quarter_typ_1p20V_25C.lib", fast = "build/fbm_quarter/views/fbm_quarter_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/fbm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fbm_func.sdc"]

# The requirements set no scan budget. The tester's pins are taken as 4.0 ns away each way.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# In shift the functional ports keep their functional delays, the least of which is 3.5 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the axi_clk and core_clk segments of scan chain 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, and the address bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_quarter*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the flow after synthesis, and the RTL ties the chains straight through; the flow joins each quarter's scan inputs to the top's chains, and with scan_en at 0 the quarters do not read them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each goes only to the first stage of its two-stage synchronizer, u_core_reset and u_axi_reset, whose stages have no clear, so assertion and release both leave on a clock edge"


# West and east ends of the TopMetal2 straps, where the chip grid meets the block (build/fbm/pdn/power_sources.txt).
[power]
sources.VDD = [["TopMetal2", 2.000, 2047.700], ["TopMetal2", 4171.120, 2047.700], ["TopMetal2", 2.000, 1972.100], ["TopMetal2", 4171.120, 1972.100], ["TopMetal2", 2.000, 1896.500], ["TopMetal2", 4171.120, 1896.500], ["TopMetal2", 2.000, 1820.900], ["TopMetal2", 4171.120, 1820.900], ["TopMetal2", 2.000, 1745.300], ["TopMetal2", 4171.120, 1745.300], ["TopMetal2", 2.000, 1669.700], ["TopMetal2", 4171.120, 1669.700], ["TopMetal2", 2.000, 1594.100], ["TopMetal2", 4171.120, 1594.100], ["TopMetal2", 2.000, 1518.500], ["TopMetal2", 4171.120, 1518.500], ["TopMetal2", 2.000, 1442.900], ["TopMetal2", 4171.120, 1442.900], ["TopMetal2", 2.000, 1367.300], ["TopMetal2", 4171.120, 1367.300], ["TopMetal2", 2.000, 1291.700], ["TopMetal2", 4171.120, 1291.700], ["TopMetal2", 2.000, 1216.100], ["TopMetal2", 4171.120, 1216.100], ["TopMetal2", 2.000, 1140.500], ["TopMetal2", 4171.120, 1140.500], ["TopMetal2", 2.000, 1064.900], ["TopMetal2", 4171.120, 1064.900], ["TopMetal2", 2.000, 989.300], ["TopMetal2", 4171.120, 989.300], ["TopMetal2", 2.000, 913.700], ["TopMetal2", 4171.120, 913.700], ["TopMetal2", 2.000, 838.100], ["TopMetal2", 4171.120, 838.100], ["TopMetal2", 2.000, 762.500], ["TopMetal2", 4171.120, 762.500], ["TopMetal2", 2.000, 686.900], ["TopMetal2", 4171.120, 686.900], ["TopMetal2", 2.000, 611.300], ["TopMetal2", 4171.120, 611.300], ["TopMetal2", 2.000, 535.700], ["TopMetal2", 4171.120, 535.700], ["TopMetal2", 2.000, 460.100], ["TopMetal2", 4171.120, 460.100], ["TopMetal2", 2.000, 384.500], ["TopMetal2", 4171.120, 384.500], ["TopMetal2", 2.000, 308.900], ["TopMetal2", 4171.120, 308.900], ["TopMetal2", 2.000, 233.300], ["TopMetal2", 4171.120, 233.300], ["TopMetal2", 2.000, 157.700], ["TopMetal2", 4171.120, 157.700], ["TopMetal2", 2.000, 82.100], ["TopMetal2", 4171.120, 82.100], ["TopMetal2", 2.000, 6.500], ["TopMetal2", 4171.120, 6.500]]
sources.VSS = [["TopMetal2", 2.000, 2057.700], ["TopMetal2", 4171.120, 2057.700], ["TopMetal2", 2.000, 1982.100], ["TopMetal2", 4171.120, 1982.100], ["TopMetal2", 2.000, 1906.500], ["TopMetal2", 4171.120, 1906.500], ["TopMetal2", 2.000, 1830.900], ["TopMetal2", 4171.120, 1830.900], ["TopMetal2", 2.000, 1755.300], ["TopMetal2", 4171.120, 1755.300], ["TopMetal2", 2.000, 1679.700], ["TopMetal2", 4171.120, 1679.700], ["TopMetal2", 2.000, 1604.100], ["TopMetal2", 4171.120, 1604.100], ["TopMetal2", 2.000, 1528.500], ["TopMetal2", 4171.120, 1528.500], ["TopMetal2", 2.000, 1452.900], ["TopMetal2", 4171.120, 1452.900], ["TopMetal2", 2.000, 1377.300], ["TopMetal2", 4171.120, 1377.300], ["TopMetal2", 2.000, 1301.700], ["TopMetal2", 4171.120, 1301.700], ["TopMetal2", 2.000, 1226.100], ["TopMetal2", 4171.120, 1226.100], ["TopMetal2", 2.000, 1150.500], ["TopMetal2", 4171.120, 1150.500], ["TopMetal2", 2.000, 1074.900], ["TopMetal2", 4171.120, 1074.900], ["TopMetal2", 2.000, 999.300], ["TopMetal2", 4171.120, 999.300], ["TopMetal2", 2.000, 923.700], ["TopMetal2", 4171.120, 923.700], ["TopMetal2", 2.000, 848.100], ["TopMetal2", 4171.120, 848.100], ["TopMetal2", 2.000, 772.500], ["TopMetal2", 4171.120, 772.500], ["TopMetal2", 2.000, 696.900], ["TopMetal2", 4171.120, 696.900], ["TopMetal2", 2.000, 621.300], ["TopMetal2", 4171.120, 621.300], ["TopMetal2", 2.000, 545.700], ["TopMetal2", 4171.120, 545.700], ["TopMetal2", 2.000, 470.100], ["TopMetal2", 4171.120, 470.100], ["TopMetal2", 2.000, 394.500], ["TopMetal2", 4171.120, 394.500], ["TopMetal2", 2.000, 318.900], ["TopMetal2", 4171.120, 318.900], ["TopMetal2", 2.000, 243.300], ["TopMetal2", 4171.120, 243.300], ["TopMetal2", 2.000, 167.700], ["TopMetal2", 4171.120, 167.700], ["TopMetal2", 2.000, 92.100], ["TopMetal2", 4171.120, 92.100], ["TopMetal2", 2.000, 16.500], ["TopMetal2", 4171.120, 16.500]]
