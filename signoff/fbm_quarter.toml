include = "signoff/fbm_quarter.limits.toml"
design = "designs/fbm_quarter.json"

[files]
synth = "build/fbm_quarter/synth/synth.v"
odb = "build/fbm_quarter/final/final.odb"
gds = "build/fbm_quarter/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
