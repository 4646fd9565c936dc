include flow/fbm.mk

# QUARTER VIEWS
# The top reads the quarter's abstract and timing models from the routed quarter and its extraction. A trial of
# the top before the quarter is routed takes them from an earlier stage (fbm_VIEW_STAGE=cts), into a folder of
# its own. Each corner is written in an OpenROAD session of its own, because with several corners loaded every
# view gets the slow corner's clock-to-output.
fbm_quarter_VIEW_CORNERS := slow typ fast
fbm_quarter_VIEW_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ifeq ($(fbm_VIEW_STAGE),final)
fbm_quarter_VIEWS_DIR := $(fbm_quarter_DIR)/views
fbm_quarter_VIEW_SCRIPT := views.tcl
else
fbm_quarter_VIEWS_DIR := $(fbm_quarter_DIR)/views_$(fbm_VIEW_STAGE)
fbm_quarter_VIEW_SCRIPT := fbm_quarter_views.tcl
endif
fbm_quarter_VIEWS := $(fbm_quarter_VIEWS_DIR)/fbm_quarter.lef \
    $(foreach c,$(fbm_quarter_VIEW_NAMES),$(fbm_quarter_VIEWS_DIR)/fbm_quarter_$(c).lib)

$(fbm_quarter_VIEWS_DIR)/inputs.sha: $(fbm_quarter_DIR)/$(fbm_VIEW_STAGE)/$(fbm_VIEW_STAGE).odb FORCE
	$(call update_hash,$@,flow/scripts/$(fbm_quarter_VIEW_SCRIPT) $(FLOW_SCRIPTS) $(fbm_quarter_SETTINGS) \
	    $(fbm_quarter_SDC) flow/fbm.mk $(TECH_DIR)/inputs.sha $(fbm_quarter_DIR)/$(fbm_VIEW_STAGE)/inputs.sha)

$(fbm_quarter_VIEWS_DIR)/views.done: $(fbm_quarter_VIEWS_DIR)/inputs.sha
	for corner in $(fbm_quarter_VIEW_CORNERS); do \
	    $(fbm_quarter_ENV) VIEW_STAGE=$(fbm_VIEW_STAGE) VIEWS_DIR=$(@D) CORNER=$$corner \
	        $(OPENROAD) -log $(@D)/views_$$corner.log flow/scripts/$(fbm_quarter_VIEW_SCRIPT) || exit 1; \
	done
	touch $@

fbm_quarter-views: $(fbm_quarter_VIEWS_DIR)/views.done

# TOP SYNTHESIS
# The quarter is a black box made from its own RTL, so the top's netlist does not wait for the quarter's layout.
fbm_DIR := $(BUILD)/fbm
fbm_RTL := $(sort $(wildcard rtl/*.sv))
fbm_SYNTH_ENV := DESIGN=fbm DESIGN_DIR=$(fbm_DIR) SDC=$(fbm_SDC) SETTINGS=$(fbm_SETTINGS) MACRO_LEFS= MACRO_SLOW_LIBS= \
    QUARTER_MACRO_LIBS="$(fbm_quarter_MACRO_SLOW_LIBS)" SYNTH_DIR=$(fbm_DIR)/synth TMPDIR=/tmp

$(fbm_DIR)/synth/inputs.sha: $(TECH_DIR)/tech.done FORCE
	$(call update_hash,$@,flow/scripts/synth.tcl flow/scripts/fbm_rtl.tcl flow/fbm.mk $(fbm_RTL) $(TECH_DIR)/inputs.sha)

$(fbm_DIR)/synth/synth.v: $(fbm_DIR)/synth/inputs.sha
	$(fbm_SYNTH_ENV) $(YOSYS) -q -l $(@D)/rtl.log -c flow/scripts/fbm_rtl.tcl
	$(fbm_SYNTH_ENV) RTL_FILES="$$(cat $(@D)/rtl_files.txt)" SYNTH_PARAMS= PERIOD_PS=$(fbm_PERIOD_PS) \
	    $(YOSYS) -q -l $(@D)/synth.log -c flow/scripts/synth.tcl
	grep -B2 -A40 "cells$$" $(@D)/stat.txt

fbm-synth: $(fbm_DIR)/synth/synth.v

# TOP STAGES
# The views enter the top's chain of hashes here, between synthesis and scan.
fbm_MACRO_LEFS := $(fbm_quarter_VIEWS_DIR)/fbm_quarter.lef
fbm_MACRO_SLOW_LIBS := $(fbm_quarter_VIEWS_DIR)/fbm_quarter_slow_1p08V_125C.lib
fbm_ENV := DESIGN=fbm DESIGN_DIR=$(fbm_DIR) SDC=$(fbm_SDC) SETTINGS=$(fbm_SETTINGS) \
    MACRO_LEFS="$(fbm_MACRO_LEFS)" MACRO_SLOW_LIBS="$(fbm_MACRO_SLOW_LIBS)"

$(fbm_DIR)/views/inputs.sha: $(fbm_DIR)/synth/synth.v $(fbm_quarter_VIEWS_DIR)/views.done FORCE
	$(call update_hash,$@,$(fbm_DIR)/synth/inputs.sha $(fbm_quarter_VIEWS))

$(eval $(call openroad_stage,fbm,scan,views/inputs.sha,scan.tcl))
$(eval $(call openroad_stage,fbm,floorplan,scan/scan.odb,fbm_floorplan.tcl fbm_pins.tcl))
$(eval $(call openroad_stage,fbm,pdn,floorplan/floorplan.odb,fbm_pdn.tcl))
$(eval $(call openroad_stage,fbm,global,pdn/pdn.odb,fbm_global.tcl fbm_pins.tcl fbm_scan_chains.tcl scan_chains.tcl))
$(eval $(call openroad_stage,fbm,place,global/global.odb,fbm_place.tcl fbm_top.tcl))

# The quarter's cts and grt scripts tie SRAM pins and hold the SRAM clock pins to their own uncertainty, and
# neither applies here, so the top has its own. The detailed route is the quarter's.
$(eval $(call openroad_stage,fbm,cts,place/place.odb,fbm_cts.tcl fbm_top.tcl))
$(eval $(call openroad_stage,fbm,grt,cts/cts.odb,fbm_grt.tcl fbm_top.tcl parasitics.tcl))
fbm_BLOCK_GDS := $(fbm_quarter_DIR)/final/final.gds
$(eval $(call finish_stages,fbm))

# TOP TARGETS
top: fbm-place

TOP_CHECK_STAGE ?= place

top-floorplan-check: fbm-$(TOP_CHECK_STAGE)
	$(fbm_ENV) CHECK_DB=$(fbm_DIR)/$(TOP_CHECK_STAGE)/$(TOP_CHECK_STAGE).odb $(OPENROAD) scripts/check_top_floorplan.tcl

# The check must fail on a floorplan with a quarter turned over, a wide channel and a frame stream pin on the north edge.
top-floorplan-check-bad: $(fbm_quarter_VIEWS_DIR)/views.done
	@mkdir -p $(fbm_DIR)/check
	$(fbm_ENV) CHECK_DB=tests/cases/top_floorplan_bad.def $(OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(fbm_DIR)/check/top_floorplan_bad.log 2>&1; test $$? -ne 0
	grep "FAIL  quarter/orientation" $(fbm_DIR)/check/top_floorplan_bad.log
	grep "FAIL  channel" $(fbm_DIR)/check/top_floorplan_bad.log
	grep "FAIL  pins/south" $(fbm_DIR)/check/top_floorplan_bad.log
	@echo "top floorplan check failed on the bad case, as it must"

top-route: fbm-gds

# The stage margin table of the top, from the same script as the quarter's.
top-margins: $(fbm_DIR)/final/final.odb
	@mkdir -p $(fbm_DIR)/check
	tclsh scripts/stage_margins.tcl $(fbm_DIR) $(fbm_DIR)/check/stage_margins.txt

top-image: fbm-place
	$(fbm_ENV) $(OPENROAD) flow/scripts/write_def.tcl
	$(fbm_ENV) MACRO_LEFS="$(abspath $(fbm_MACRO_LEFS))" klayout -zz -rd def_path=$(fbm_DIR)/place/place.def \
	    -rd png_path=runs/fbm_place.png -rd width=1200 -rd height=620 -r flow/scripts/layout_image.py

# The clock tree and route stages write their own DEF.
TOP_IMAGE_STAGE ?= grt

top-image-route: fbm-$(TOP_IMAGE_STAGE)
	$(fbm_ENV) MACRO_LEFS="$(abspath $(fbm_MACRO_LEFS))" klayout -zz -rd def_path=$(fbm_DIR)/$(TOP_IMAGE_STAGE)/$(TOP_IMAGE_STAGE).def \
	    -rd png_path=runs/fbm_$(TOP_IMAGE_STAGE).png -rd width=1200 -rd height=620 -r flow/scripts/layout_image.py

# The routed top from its GDS, which holds the quarters' own layout.
top-image-gds: $(fbm_DIR)/final/final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -rd gds_path=$< -rd png_path=runs/fbm_final.png -rd width=1200 -rd height=620 \
	    -r flow/scripts/gds_image.py

top-early: $(fbm_DIR)/synth/synth.v
	signoff run signoff/fbm.toml --early $(fbm_DIR)/synth/synth.v -j $(FLOW_THREADS) --out $(BUILD)/ci/signoff-top-early

.PHONY: top-margins top-final fbm-eco fbm-eco2 fbm-wire_order fbm-final fbm-gds fbm_quarter-views fbm-synth fbm-scan fbm-floorplan fbm-pdn fbm-global fbm-place fbm-cts fbm-grt fbm-drt \
    top top-route top-early top-floorplan-check top-floorplan-check-bad top-image top-image-route top-image-gds

# POWER SOURCES
# The [power] sources of the top's sign-off are written from the grid that the pdn stage built. No target
# depends on the stage, so that a check never starts a rebuild, and the script fails on a missing file.
POWER_SOURCES_GRID ?= $(fbm_DIR)/pdn/power_sources.txt
POWER_SOURCES_CONFIG ?= signoff/fbm.toml
POWER_SOURCES_CHECK_DIR ?= $(fbm_DIR)/check

top-power-sources:
	tclsh scripts/power_sources.tcl write $(POWER_SOURCES_GRID) $(POWER_SOURCES_CONFIG)

top-power-sources-check:
	tclsh scripts/power_sources.tcl check $(POWER_SOURCES_GRID) $(POWER_SOURCES_CONFIG)

# The check must fail on a table from an older die that also lacks a strap and the generated comment, and
# on a grid file with a source cut short. Written into a copy, the same table must then pass, with every
# other line of the copy as it was.
POWER_SOURCES_BAD := tests/cases/power_sources_bad
POWER_SOURCES_BAD_LOG := $(POWER_SOURCES_CHECK_DIR)/power_sources_bad.log
POWER_SOURCES_COPY := $(POWER_SOURCES_CHECK_DIR)/power_sources_written.toml

top-power-sources-check-bad:
	@mkdir -p $(POWER_SOURCES_CHECK_DIR)
	! tclsh scripts/power_sources.tcl check $(POWER_SOURCES_BAD)/power_sources.txt $(POWER_SOURCES_BAD)/fbm.toml \
	    > $(POWER_SOURCES_BAD_LOG) 2>&1
	cat $(POWER_SOURCES_BAD_LOG)
	grep -q "^FAIL  comment: the line above \[power\] in $(POWER_SOURCES_BAD)/fbm.toml" $(POWER_SOURCES_BAD_LOG)
	grep -q '^FAIL  sources.VDD: 2 of 4 differ, the first \["TopMetal2", 4171.120, 2047.700\] against \["TopMetal2", 4201.360, 2047.700\]$$' \
	    $(POWER_SOURCES_BAD_LOG)
	grep -q "^FAIL  sources.VSS: 3 sources in $(POWER_SOURCES_BAD)/fbm.toml, 4 in $(POWER_SOURCES_BAD)/power_sources.txt$$" \
	    $(POWER_SOURCES_BAD_LOG)
	! tclsh scripts/power_sources.tcl check $(POWER_SOURCES_BAD)/unreadable.txt $(POWER_SOURCES_BAD)/fbm.toml \
	    > $(POWER_SOURCES_CHECK_DIR)/power_sources_unreadable.log 2>&1
	cat $(POWER_SOURCES_CHECK_DIR)/power_sources_unreadable.log
	grep -q "^FAIL  input: cannot read line 2 of $(POWER_SOURCES_BAD)/unreadable.txt$$" $(POWER_SOURCES_CHECK_DIR)/power_sources_unreadable.log
	cp $(POWER_SOURCES_BAD)/fbm.toml $(POWER_SOURCES_COPY)
	tclsh scripts/power_sources.tcl write $(POWER_SOURCES_BAD)/power_sources.txt $(POWER_SOURCES_COPY)
	tclsh scripts/power_sources.tcl check $(POWER_SOURCES_BAD)/power_sources.txt $(POWER_SOURCES_COPY)
	diff <(grep -v -e '^sources\.' -e '^# Generated by ' $(POWER_SOURCES_BAD)/fbm.toml) \
	    <(grep -v -e '^sources\.' -e '^# Generated by ' $(POWER_SOURCES_COPY))
	@echo "power sources check failed on both bad cases and passed on the written copy, as it must"

.PHONY: top-power-sources top-power-sources-check top-power-sources-check-bad

# TOP UNIT SIZES
# The top's RTL synthesized with each unit kept whole, for the size table of the plan. It reads the tech
# set-up and the flow's synthesis statistics as they stand, and starts no stage.
UNIT_SIZES_DIR ?= $(BUILD)/units

top-unit-sizes:
	@mkdir -p $(UNIT_SIZES_DIR)
	$(fbm_SYNTH_ENV) SYNTH_DIR=$(UNIT_SIZES_DIR) $(YOSYS) -q -l $(UNIT_SIZES_DIR)/rtl.log -c flow/scripts/fbm_rtl.tcl
	$(fbm_SYNTH_ENV) SYNTH_DIR=$(UNIT_SIZES_DIR) RTL_FILES="$$(cat $(UNIT_SIZES_DIR)/rtl_files.txt)" PERIOD_PS=$(fbm_PERIOD_PS) \
	    FLAT_STAT=$(fbm_DIR)/synth/stat.txt $(YOSYS) -q -l $(UNIT_SIZES_DIR)/units.log -c scripts/unit_sizes.tcl

.PHONY: top-unit-sizes

# TOP CLOCK PINS
# Clock net input pins over 150 ps at the typical corner on the top's last ECO extraction, tree cells, clock
# gates and quarter pins included. It reads the eco2 stage as it stands and starts no stage.
CLOCK_PINS_DIR ?= $(BUILD)/clock_pins

top-clock-pins:
	@mkdir -p $(CLOCK_PINS_DIR)
	$(fbm_ENV) STAGE=eco2 UPSTREAM_STAGE=eco CLOCK_PIN_LIMIT=0.150 \
	    $(CHECK_OPENROAD) -log $(CLOCK_PINS_DIR)/clock_pins.log scripts/clock_pins.tcl > $(CLOCK_PINS_DIR)/clock_pins.txt
	grep -A1000 "^typical corner:" $(CLOCK_PINS_DIR)/clock_pins.txt

.PHONY: top-clock-pins
