fbm_TOP := fbm
fbm_SDC := flow/sdc/fbm_func.sdc
fbm_SETTINGS := flow/fbm.tcl
fbm_PERIOD_PS := 10000

# The quarter's views come from its routed database, or from an earlier stage for a trial of the top.
fbm_VIEW_STAGE ?= final
