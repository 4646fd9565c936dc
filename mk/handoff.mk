# HAND-OFF
# Both levels' views in one folder, written from the final databases and SPEF files that sign-off reads. The
# sources are variables, so that a hand-off can also be written from a copy of a run. A copy has no rule of
# its own, so such a hand-off starts no stage.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_QUARTER_DIR ?= $(fbm_quarter_DIR)
HANDOFF_QUARTER_VIEWS ?= $(fbm_quarter_VIEWS_DIR)
HANDOFF_TOP_DIR ?= $(fbm_DIR)
HANDOFF_QUARTER_SDC ?= $(fbm_quarter_SDC)
HANDOFF_TOP_SDC ?= $(fbm_SDC)
HANDOFF_WORK := $(HANDOFF_DIR)/work

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEW_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := $(FLOW_SCRIPTS) flow/scripts/views.tcl flow/scripts/handoff_netlist.tcl \
    flow/scripts/handoff_sdc.tcl flow/scripts/handoff_timing.tcl /opt/signoff/sdc.tcl

HANDOFF_QUARTER_LIBS := $(foreach c,$(HANDOFF_VIEW_NAMES),$(HANDOFF_QUARTER_VIEWS)/fbm_quarter_$(c).lib)
HANDOFF_QUARTER_INPUTS := $(HANDOFF_QUARTER_VIEWS)/fbm_quarter.lef $(HANDOFF_QUARTER_LIBS)

# $(call handoff_level,DESIGN,SOURCE,SDC,MACRO_SLOW_LIBS,MACRO_VIEWS,UPSTREAM)
# The GDS, SPEF, netlists, SDC by mode and timing reports of one level. SOURCE holds final/, MACRO_VIEWS are
# the macro views to hash, and UPSTREAM the targets that make them.
define handoff_level
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_ENV := DESIGN=$(1) DESIGN_DIR=$(2) SDC=$(3) SETTINGS=$$($(1)_SETTINGS) MACRO_SLOW_LIBS="$(4)" \
    HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1)
$(1)_HANDOFF_SPEF := $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(c).spef)
$(1)_HANDOFF_SDC := $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(m).sdc)
$(1)_HANDOFF_REPORTS := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/reports/$(1)_$(m)_$(c).rpt))
$(1)_HANDOFF_VIEWS := $(HANDOFF_DIR)/$(1)/$(1).lef $(foreach c,$(HANDOFF_VIEW_NAMES),$(HANDOFF_DIR)/$(1)/$(1)_$(c).lib)
$(1)_HANDOFF_FILES := $(HANDOFF_DIR)/$(1)/$(1).gds $$($(1)_HANDOFF_SPEF) $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1)_physical.v $$($(1)_HANDOFF_SDC) $(HANDOFF_DIR)/$(1)/reports/summary.txt $$($(1)_HANDOFF_VIEWS)

$(HANDOFF_WORK)/$(1)/inputs.sha: $(2)/final/final.odb $(2)/final/final.gds $(6) FORCE
	$$(call update_hash,$$@,$(HANDOFF_SCRIPTS) $(3) $(2)/final/final.odb $(2)/final/final.gds \
	    $(foreach c,$(HANDOFF_CORNERS),$(2)/final/final_$(c).spef) $(5))

# COPIES
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs.sha
	@mkdir -p $$(@D)
	cp $(2)/final/final.gds $$@

$$($(1)_HANDOFF_SPEF) &: $(HANDOFF_WORK)/$(1)/inputs.sha
	@mkdir -p $(HANDOFF_DIR)/$(1)
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(2)/final/final_$$$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done

# NETLISTS
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $(HANDOFF_WORK)/$(1)/inputs.sha
	$$($(1)_HANDOFF_ENV) $(OPENROAD) -log $(HANDOFF_WORK)/$(1)/netlist.log flow/scripts/handoff_netlist.tcl

# CONSTRAINTS BY MODE
$$($(1)_HANDOFF_SDC) &: $(HANDOFF_WORK)/$(1)/inputs.sha
	for mode in $(HANDOFF_MODES); do \
	    $$($(1)_HANDOFF_ENV) MODE=$$$$mode \
	        $(OPENROAD) -log $(HANDOFF_WORK)/$(1)/sdc_$$$$mode.log flow/scripts/handoff_sdc.tcl || exit 1; \
	done

# TIMING REPORTS
# One session per mode and corner. The first line of each report is its summary.
$$($(1)_HANDOFF_REPORTS) $(HANDOFF_DIR)/$(1)/reports/summary.txt &: $$($(1)_HANDOFF_SDC)
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        $$($(1)_HANDOFF_ENV) MODE=$$$$mode CORNER=$$$$corner $(OPENROAD) \
	            -log $(HANDOFF_WORK)/$(1)/timing_$$$${mode}_$$$$corner.log flow/scripts/handoff_timing.tcl || exit 1; \
	    done; \
	done
	head -qn1 $$($(1)_HANDOFF_REPORTS) > $(HANDOFF_DIR)/$(1)/reports/summary.txt
	cat $(HANDOFF_DIR)/$(1)/reports/summary.txt
endef

$(eval $(call handoff_level,fbm_quarter,$(HANDOFF_QUARTER_DIR),$(HANDOFF_QUARTER_SDC),$(fbm_quarter_MACRO_SLOW_LIBS),\
    $(foreach m,$(fbm_quarter_MACRO_SLOW_LIBS),$(dir $(m))$(subst _slow_1p08V_125C,_*,$(notdir $(m)))) \
    $(HANDOFF_QUARTER_INPUTS),$(HANDOFF_QUARTER_VIEWS)/views.done))
$(eval $(call handoff_level,fbm,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_SDC),$(HANDOFF_QUARTER_VIEWS)/fbm_quarter_slow_1p08V_125C.lib,\
    $(HANDOFF_QUARTER_INPUTS),$(HANDOFF_QUARTER_VIEWS)/views.done))

# QUARTER VIEWS
# The top was built on these, so they are copied as they are.
$(fbm_quarter_HANDOFF_VIEWS) &: $(HANDOFF_WORK)/fbm_quarter/inputs.sha
	@mkdir -p $(fbm_quarter_HANDOFF)
	cp $(HANDOFF_QUARTER_INPUTS) $(fbm_quarter_HANDOFF)/

# TOP VIEWS
# Written like the quarter's, one OpenROAD session per corner, into the work folder with their SDC files.
$(fbm_HANDOFF_VIEWS) &: $(HANDOFF_WORK)/fbm/inputs.sha
	for corner in $(HANDOFF_CORNERS); do \
	    $(fbm_HANDOFF_ENV) VIEWS_DIR=$(HANDOFF_WORK)/fbm/views CORNER=$$corner \
	        $(OPENROAD) -log $(HANDOFF_WORK)/fbm/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done
	@mkdir -p $(fbm_HANDOFF)
	cp $(patsubst $(fbm_HANDOFF)/%,$(HANDOFF_WORK)/fbm/views/%,$(fbm_HANDOFF_VIEWS)) $(fbm_HANDOFF)/

# MANIFEST
# Rewritten on every run, so that it records the commit that the folder was last checked against.
$(HANDOFF_DIR)/manifest.txt: $(fbm_quarter_HANDOFF_FILES) $(fbm_HANDOFF_FILES) FORCE
	tclsh flow/scripts/handoff_manifest.tcl $(HANDOFF_DIR) \
	    fbm_quarter "$(HANDOFF_QUARTER_DIR), views $(HANDOFF_QUARTER_VIEWS)" fbm "$(HANDOFF_TOP_DIR)"

handoff: $(HANDOFF_DIR)/manifest.txt

top-final: fbm-gds $(fbm_HANDOFF_VIEWS)

.PHONY: handoff top-final
