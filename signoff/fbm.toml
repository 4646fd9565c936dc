include = "signoff/fbm.limits.toml"
design = "designs/fbm.json"
patience = 4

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
lib = { slow = "build/fbm_quarter/views/fbm_quarter_slow.lib", typical = "build/fbm_quarter/views/fbm_quarter_typ.lib", fast = "build/fbm_quarter/views/fbm_quarter_fast.lib" }
