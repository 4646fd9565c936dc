PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_DIR := $(BUILD)/tech
FLOW_THREADS := $(shell n=$$(nproc); echo $$(( n < $(THREADS) ? n : $(THREADS) )))
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
YOSYS := yosys

include flow/fbm_quarter.mk

export PLATFORM_DIR TECH_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

FLOW_SCRIPTS := flow/scripts/load.tcl

# A stage runs when the content of an input changes, never for a date. Each stage keeps inputs.sha, the
# hash of its scripts, settings and sources with the hash of the stage before it, and the file is rewritten
# only when that hash differs, so a fresh checkout rebuilds nothing.
# $(call update_hash,FILE,INPUTS...)
define update_hash
@mkdir -p $(dir $(1))
@sha256sum $(2) | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE

# TECH SET-UP
TECH_INPUTS := flow/scripts/tech.tcl $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
    $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(STDCELL_SLOW_LIB) \
    $(foreach m,$(sort $(fbm_quarter_MACROS)),$(wildcard $(PLATFORM_DIR)/lib/$(m)_*.lib))

$(TECH_DIR)/inputs.sha: FORCE
	$(call update_hash,$@,$(TECH_INPUTS))

TECH_MACROS := $(sort $(fbm_quarter_MACROS))

$(TECH_DIR)/tech.done: $(TECH_DIR)/inputs.sha
	MACROS="$(TECH_MACROS)" $(OPENROAD) -log $(TECH_DIR)/tech.log flow/scripts/tech.tcl
	touch $@

tech: $(TECH_DIR)/tech.done

# DESIGN STAGES
# $(call design_stages,DESIGN) defines synth, scan, floorplan, pdn, global and place for one design.
define design_stages
$(1)_DIR := $(BUILD)/$(1)
$(1)_MACRO_LEFS := $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef)
$(1)_MACRO_SLOW_LIBS := $$(foreach m,$$($(1)_MACROS),$(TECH_DIR)/lib/$$(m)_slow_1p08V_125C.lib)
$(1)_ENV := DESIGN=$$($(1)_TOP) DESIGN_DIR=$$($(1)_DIR) SDC=$$($(1)_SDC) SETTINGS=$$($(1)_SETTINGS) \
    MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_SLOW_LIBS="$$($(1)_MACRO_SLOW_LIBS)"

$$($(1)_DIR)/synth/inputs.sha: $(TECH_DIR)/tech.done FORCE
	$$(call update_hash,$$@,flow/scripts/synth.tcl flow/$(1).mk $$($(1)_RTL) $(TECH_DIR)/inputs.sha)

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth/inputs.sha
	$$($(1)_ENV) SYNTH_DIR=$$(@D) RTL_FILES="$$($(1)_RTL)" SYNTH_PARAMS= \
	    PERIOD_PS=$$($(1)_PERIOD_PS) TMPDIR=/tmp $(YOSYS) -q -l $$(@D)/synth.log -c flow/scripts/synth.tcl
	grep -B2 -A40 "cells$$$$" $$(@D)/stat.txt

$(1)-synth: $$($(1)_DIR)/synth/synth.v

# A scratch synthesis with parameter overrides (SYNTH_PARAMS="RETURN_DEPTH=10") that leaves the flow's netlist alone.
$(1)-synth-scratch: $(TECH_DIR)/tech.done
	$$($(1)_ENV) SYNTH_DIR=$$($(1)_DIR)/scratch/$$(subst =,_,$$(SYNTH_PARAMS)) RTL_FILES="$$($(1)_RTL)" \
	    SYNTH_PARAMS="$$(SYNTH_PARAMS)" PERIOD_PS=$$($(1)_PERIOD_PS) TMPDIR=/tmp \
	    $(YOSYS) -q -l $$($(1)_DIR)/scratch/$$(subst =,_,$$(SYNTH_PARAMS)).log -c flow/scripts/synth.tcl

$$(eval $$(call openroad_stage,$(1),scan,synth/synth.v,scan.tcl))
$$(eval $$(call openroad_stage,$(1),floorplan,scan/scan.odb,floorplan.tcl))
$$(eval $$(call openroad_stage,$(1),pdn,floorplan/floorplan.odb,pdn.tcl))
$$(eval $$(call openroad_stage,$(1),global,pdn/pdn.odb,global.tcl scan_chains.tcl))
$$(eval $$(call openroad_stage,$(1),place,global/global.odb,place.tcl))
endef

# $(call openroad_stage,DESIGN,STAGE,UPSTREAM,SCRIPTS)
define openroad_stage
$$($(1)_DIR)/$(2)/inputs.sha: $$($(1)_DIR)/$(3) FORCE
	$$(call update_hash,$$@,$(addprefix flow/scripts/,$(4)) $(FLOW_SCRIPTS) $$($(1)_SETTINGS) $$($(1)_SDC) \
	    flow/$(1).mk $(TECH_DIR)/inputs.sha $$($(1)_DIR)/$(firstword $(subst /, ,$(3)))/inputs.sha)

$$($(1)_DIR)/$(2)/$(2).odb: $$($(1)_DIR)/$(2)/inputs.sha
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/$(2).log flow/scripts/$(firstword $(4))

$(1)-$(2): $$($(1)_DIR)/$(2)/$(2).odb
endef

$(eval $(call design_stages,fbm_quarter))

# QUARTER TARGETS
quarter: fbm_quarter-place

quarter-ci: fbm_quarter-global

CHECK_STAGE ?= global

quarter-floorplan-check: fbm_quarter-$(CHECK_STAGE)
	$(fbm_quarter_ENV) CHECK_DB=$(fbm_quarter_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a floorplan with a macro turned the wrong way and a frame stream pin on the north edge.
quarter-floorplan-check-bad: $(TECH_DIR)/tech.done
	@mkdir -p $(fbm_quarter_DIR)/check
	$(fbm_quarter_ENV) CHECK_DB=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(fbm_quarter_DIR)/check/floorplan_bad.log 2>&1; test $$? -ne 0
	grep "FAIL  macro/orientation" $(fbm_quarter_DIR)/check/floorplan_bad.log
	grep "FAIL  pins/south" $(fbm_quarter_DIR)/check/floorplan_bad.log
	@echo "floorplan check failed on the bad case, as it must"

# LAYOUT PICTURE
quarter-image: $(fbm_quarter_DIR)/place/place.odb
	$(fbm_quarter_ENV) $(OPENROAD) flow/scripts/write_def.tcl
	$(fbm_quarter_ENV) klayout -zz -rd def_path=$(fbm_quarter_DIR)/place/place.def \
	    -rd png_path=runs/fbm_quarter_place.png -rd width=580 -rd height=1000 -r flow/scripts/layout_image.py

.PHONY: tech quarter quarter-ci quarter-floorplan-check quarter-floorplan-check-bad quarter-image fbm_quarter-synth fbm_quarter-scan fbm_quarter-floorplan \
    fbm_quarter-pdn fbm_quarter-global fbm_quarter-place
