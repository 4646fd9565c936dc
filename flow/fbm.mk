fbm_TOP := fbm
fbm_SDC := flow/sdc/fbm_func.sdc
fbm_SETTINGS := flow/fbm.tcl
fbm_PERIOD_PS := 10000

# The quarter's views come from its latest database: place now, final once it is routed.
fbm_VIEW_STAGE := place
