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
TECH_INPUTS := flow/scripts/tech.tcl flow/layer_rc_fit.tcl flow/length_factors.tcl $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(TECH_LEF) \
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
	$$($(1)_ENV) STAGE=$(2) UPSTREAM_STAGE=$(firstword $(subst /, ,$(3))) \
	    $(OPENROAD) -log $$(@D)/$(2).log flow/scripts/$(firstword $(4))

$(1)-$(2): $$($(1)_DIR)/$(2)/$(2).odb
endef

$(eval $(call design_stages,fbm_quarter))

# ROUTE STAGES
# $(call route_stages,DESIGN) defines cts and grt after placement, and the finish stages after them.
define route_stages
$$(eval $$(call openroad_stage,$(1),cts,place/place.odb,cts.tcl))
$$(eval $$(call openroad_stage,$(1),grt,cts/cts.odb,grt.tcl parasitics.tcl))
$$(eval $$(call finish_stages,$(1)))
endef

# $(call finish_stages,DESIGN) defines drt, two ECO rounds, the wire order and final after global route,
# and the GDS. A hardened block's own GDS ($(1)_BLOCK_GDS) is merged in. The second round repairs what the first one's
# rerouting broke (4 slew and 2 capacitance pins after one round in quarter final-02), and it saves the
# database unchanged when its extraction shows nothing to repair.
define finish_stages
$$(eval $$(call openroad_stage,$(1),drt,grt/grt.odb,drt.tcl))
$$(eval $$(call openroad_stage,$(1),eco,drt/drt.odb,eco.tcl extract.tcl clock_slew.tcl parasitics.tcl))
$$(eval $$(call openroad_stage,$(1),eco2,eco/eco.odb,eco.tcl extract.tcl clock_slew.tcl parasitics.tcl))

# The extractor orders each routed wire into a tree before it builds the RC network, and it can leave a path
# of a connected net out of that tree, which sign-off then reads as partial parasitics (net16834 in top
# final-03). The wire_order stage writes such a net's paths again in an order that the extractor joins.
$$($(1)_DIR)/wire_order/inputs.sha: $$($(1)_DIR)/eco2/eco2.odb FORCE
	$$(call update_hash,$$@,flow/scripts/wire_order.py $$($(1)_DIR)/eco2/inputs.sha)

$$($(1)_DIR)/wire_order/wire_order.odb: $$($(1)_DIR)/wire_order/inputs.sha
	openroad -no_init -no_splash -python -exit flow/scripts/wire_order.py $$($(1)_DIR)/eco2/eco2.odb $$@ \
	    $$(@D)/wire_order.txt > $$(@D)/wire_order.log 2>&1 || { tail -20 $$(@D)/wire_order.log; exit 1; }
	cat $$(@D)/wire_order.txt

$(1)-wire_order: $$($(1)_DIR)/wire_order/wire_order.odb

$$(eval $$(call openroad_stage,$(1),final,wire_order/wire_order.odb,final.tcl parasitics.tcl))

$(1)_MACRO_GDS := $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/gds/$$(m).gds)

$$($(1)_DIR)/final/gds.sha: $$($(1)_DIR)/final/final.odb FORCE
	$$(call update_hash,$$@,flow/scripts/stream_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS) $$($(1)_BLOCK_GDS) $$($(1)_DIR)/final/inputs.sha)

$$($(1)_DIR)/final/final.gds: $$($(1)_DIR)/final/gds.sha
	$$($(1)_ENV) BLOCK_GDS="$$($(1)_BLOCK_GDS)" klayout -zz -rd design=$$($(1)_TOP) -rd def_path=$$(@D)/final.def -rd gds_path=$$@ \
	    -rd cell_gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS)" -r flow/scripts/stream_gds.py \
	    2>&1 | tee $$(@D)/gds.log
	grep -q "^wrote " $$(@D)/gds.log

$(1)-gds: $$($(1)_DIR)/final/final.gds
endef

$(eval $(call route_stages,fbm_quarter))

# QUARTER TARGETS
quarter: fbm_quarter-place

quarter-ci: fbm_quarter-global

quarter-final: fbm_quarter-gds fbm_quarter-views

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

# QUARTER CHECKS
# The stage margins, the layer RC correlation and the clock arrivals at the port registers, each measured on
# the final run. Each check must also fail on its bad case in tests/cases/.
QUARTER_CHECK_DIR := $(fbm_quarter_DIR)/check

quarter-margins: $(fbm_quarter_DIR)/final/final.odb
	@mkdir -p $(QUARTER_CHECK_DIR)
	tclsh scripts/stage_margins.tcl $(fbm_quarter_DIR) $(QUARTER_CHECK_DIR)/stage_margins.txt

# The slack side compares the global route with the routed database before the ECO, since the ECO changes
# the paths that it repairs.
quarter-rc-correlation: $(fbm_quarter_DIR)/final/final.odb
	@mkdir -p $(QUARTER_CHECK_DIR)
	$(fbm_quarter_ENV) ROUTED_ENDS=$(QUARTER_CHECK_DIR)/routed.ends $(OPENROAD) \
	    -log $(QUARTER_CHECK_DIR)/routed_slacks.log scripts/routed_slacks.tcl
	tclsh scripts/rc_correlation.tcl $(fbm_quarter_DIR) $(QUARTER_CHECK_DIR)/rc_correlation.txt

# SLACK SPLIT
# The worst endpoints of the global route, each split into clock arrivals, cell and wire delays as estimated
# and as extracted. It reads what quarter-rc-correlation read.
quarter-slack-split: $(fbm_quarter_DIR)/final/final.odb
	@mkdir -p $(QUARTER_CHECK_DIR)
	cut -d' ' -f1 $(fbm_quarter_DIR)/grt/grt.ends > $(QUARTER_CHECK_DIR)/split_ends.txt
	for source in estimate extracted; do \
	    $(fbm_quarter_ENV) SPLIT_SOURCE=$$source SPLIT_ENDS=$(QUARTER_CHECK_DIR)/split_ends.txt \
	        SPLIT_OUT=$(QUARTER_CHECK_DIR)/split_$$source.json \
	        $(OPENROAD) -log $(QUARTER_CHECK_DIR)/split_$$source.log scripts/slack_split.tcl || exit 1; \
	done
	python3 scripts/slack_split.py $(QUARTER_CHECK_DIR)/split_estimate.json $(QUARTER_CHECK_DIR)/split_extracted.json \
	    $(QUARTER_CHECK_DIR)/slack_split.txt

# LAYER RC FIT
# The fit reads a routed quarter that is already built, with its routed.ends from quarter-rc-correlation, and
# never starts a stage, so no build refits. It also applies the table in use and the fitted one to that
# quarter's global route and runs the correlation check on each. The fitted table takes effect when it is
# copied to flow/layer_rc_fit.tcl and committed, and the next tech set-up reads it.
RC_FIT_FROM ?= $(fbm_quarter_DIR)
RC_FIT_DIR ?= $(QUARTER_CHECK_DIR)/rc_fit

quarter-rc-fit:
	@test -n "$(RC_FIT_RUN)" || { echo "RC_FIT_RUN must name the run in $(RC_FIT_FROM), for example RC_FIT_RUN=final-05"; exit 1; }
	@mkdir -p $(RC_FIT_DIR)
	$(fbm_quarter_ENV) DESIGN_DIR=$(RC_FIT_FROM) RC_FIT_DIR=$(RC_FIT_DIR) RC_FIT_RUN=$(RC_FIT_RUN) \
	    $(OPENROAD) -log $(RC_FIT_DIR)/fit.log flow/scripts/fit_layer_rc.tcl
	for table in current fitted; do \
	    mkdir -p $(RC_FIT_DIR)/$$table/final $(RC_FIT_DIR)/$$table/check; \
	    cp $(RC_FIT_FROM)/final/final.caps $(RC_FIT_DIR)/$$table/final/; \
	    cp $(RC_FIT_FROM)/check/routed.ends $(RC_FIT_DIR)/$$table/check/; \
	done
	-tclsh scripts/rc_correlation.tcl $(RC_FIT_DIR)/current $(RC_FIT_DIR)/current/rc_correlation.txt
	-tclsh scripts/rc_correlation.tcl $(RC_FIT_DIR)/fitted $(RC_FIT_DIR)/fitted/rc_correlation.txt
	@echo "copy $(RC_FIT_DIR)/layer_rc_fit.tcl to flow/layer_rc_fit.tcl to use it"

# LENGTH FACTORS
# Like the layer fit, the length factors are fitted on a routed quarter that is already built, and take effect
# when copied to flow/length_factors.tcl and committed.
quarter-length-fit:
	@test -n "$(RC_FIT_RUN)" || { echo "RC_FIT_RUN must name the run in $(RC_FIT_FROM), for example RC_FIT_RUN=final-05"; exit 1; }
	@mkdir -p $(RC_FIT_DIR)
	$(fbm_quarter_ENV) DESIGN_DIR=$(RC_FIT_FROM) RC_FIT_DIR=$(RC_FIT_DIR) RC_FIT_RUN=$(RC_FIT_RUN) \
	    $(OPENROAD) -log $(RC_FIT_DIR)/length_fit.log flow/scripts/fit_length_factors.tcl
	@echo "copy $(RC_FIT_DIR)/length_factors.tcl to flow/length_factors.tcl to use it"

quarter-clock-skew: $(fbm_quarter_DIR)/final/final.odb
	@mkdir -p $(QUARTER_CHECK_DIR)
	$(fbm_quarter_ENV) ARRIVALS=$(QUARTER_CHECK_DIR)/clock_arrivals.txt $(OPENROAD) \
	    -log $(QUARTER_CHECK_DIR)/clock_arrivals.log scripts/clock_arrivals.tcl
	tclsh scripts/clock_skew.tcl $(QUARTER_CHECK_DIR)/clock_arrivals.txt 10 $(QUARTER_CHECK_DIR)/clock_skew.txt

quarter-checks-bad:
	@mkdir -p $(QUARTER_CHECK_DIR)
	! tclsh scripts/stage_margins.tcl tests/cases/stage_margins_bad $(QUARTER_CHECK_DIR)/stage_margins_bad.txt \
	    > $(QUARTER_CHECK_DIR)/stage_margins_bad.log
	grep -q "^FAIL  stage margins: 4 of 4 stages" $(QUARTER_CHECK_DIR)/stage_margins_bad.log
	! tclsh scripts/rc_correlation.tcl tests/cases/rc_correlation_bad $(QUARTER_CHECK_DIR)/rc_correlation_bad.txt \
	    > $(QUARTER_CHECK_DIR)/rc_correlation_bad.log
	grep -q "^FAIL  rc correlation: 2 of 13 nets over 100 um outside 10%" $(QUARTER_CHECK_DIR)/rc_correlation_bad.log
	grep -q "^FAIL  rc correlation: slack moved -0.450 ns" $(QUARTER_CHECK_DIR)/rc_correlation_bad.log
	! tclsh scripts/clock_skew.tcl tests/cases/clock_arrivals_bad.txt 10 $(QUARTER_CHECK_DIR)/clock_skew_bad.txt \
	    > $(QUARTER_CHECK_DIR)/clock_skew_bad.log
	grep -q "over the limit" $(QUARTER_CHECK_DIR)/clock_skew_bad.log
	@echo "the quarter checks failed on their bad cases, as they must"

# QUARTER SIGN-OFF
# The command runs on the final GDS and database. The project's own checks run after it, and the target fails
# if any of them fails.
quarter-signoff: quarter-final
	status=0; \
	signoff run signoff/fbm_quarter.toml --out $(BUILD)/signoff/fbm_quarter || status=1; \
	$(MAKE) -k quarter-margins quarter-rc-correlation quarter-slack-split quarter-clock-skew quarter-checks-bad || status=1; \
	exit $$status

# LAYOUT PICTURE
quarter-image: $(fbm_quarter_DIR)/place/place.odb
	$(fbm_quarter_ENV) $(OPENROAD) flow/scripts/write_def.tcl
	$(fbm_quarter_ENV) klayout -zz -rd def_path=$(fbm_quarter_DIR)/place/place.def \
	    -rd png_path=runs/fbm_quarter_place.png -rd width=580 -rd height=1000 -r flow/scripts/layout_image.py

quarter-image-final: $(fbm_quarter_DIR)/final/final.odb
	$(fbm_quarter_ENV) klayout -zz -rd def_path=$(fbm_quarter_DIR)/final/final.def \
	    -rd png_path=runs/fbm_quarter_route.png -rd width=580 -rd height=1000 -r flow/scripts/layout_image.py

.PHONY: tech quarter-image-final quarter quarter-ci quarter-final quarter-margins quarter-rc-correlation quarter-rc-fit quarter-length-fit quarter-slack-split \
    quarter-clock-skew quarter-checks-bad quarter-signoff quarter-floorplan-check quarter-floorplan-check-bad quarter-image fbm_quarter-synth fbm_quarter-scan fbm_quarter-floorplan \
    fbm_quarter-pdn fbm_quarter-global fbm_quarter-place fbm_quarter-cts fbm_quarter-grt fbm_quarter-drt \
    fbm_quarter-eco fbm_quarter-eco2 fbm_quarter-wire_order fbm_quarter-final fbm_quarter-gds
