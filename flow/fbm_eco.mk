fbm_eco_TOP := fbm
fbm_eco_SDC := $(fbm_SDC)
fbm_eco_SETTINGS := $(fbm_SETTINGS)
fbm_eco_PERIOD_PS := $(fbm_PERIOD_PS)

# The ECO starts from release 1.2's routed top, and its scan report from that top's stitching.
fbm_eco_START := $(BUILD)/fbm/final/final.odb
fbm_eco_STITCH_LOG := $(BUILD)/fbm/global/global.log
