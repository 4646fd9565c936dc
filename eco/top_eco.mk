# FUNCTIONAL ECO
# Release 1.3 adds FREE_PAGES_LOW to the routed top of release 1.2. The RTL, bench and flow scripts of
# release 1.2 stay as they are, so that make still rebuilds it. The patches in eco/ are applied to a copy of
# rtl/ and tb/ under $(ECO_SRC), and the ECO's own stages write into $(fbm_eco_DIR).
include flow/fbm_eco.mk

ECO_SRC := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
fbm_eco_DIR := $(BUILD)/fbm_eco
fbm_eco_ENV := DESIGN=fbm DESIGN_DIR=$(fbm_eco_DIR) SDC=$(fbm_eco_SDC) SETTINGS=$(fbm_eco_SETTINGS) \
    MACRO_LEFS="$(fbm_MACRO_LEFS)" MACRO_SLOW_LIBS="$(fbm_MACRO_SLOW_LIBS)"

# PATCHED SOURCES
$(ECO_SRC)/inputs.sha: FORCE
	$(call update_hash,$@,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv)))

$(ECO_SRC)/patched.done: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/patched.done

# SYNTHESIS
# The top's own synthesis scripts, run inside the patched copy, so that they read its rtl/.
fbm_eco_SYNTH_ENV := DESIGN=fbm SDC=$(abspath $(fbm_SDC)) TECH_DIR=$(abspath $(TECH_DIR)) MACRO_LEFS= MACRO_SLOW_LIBS= \
    QUARTER_MACRO_LIBS="$(abspath $(fbm_quarter_MACRO_SLOW_LIBS))" SYNTH_DIR=$(abspath $(fbm_eco_DIR)/synth) TMPDIR=/tmp

$(fbm_eco_DIR)/synth/inputs.sha: $(ECO_SRC)/patched.done $(TECH_DIR)/tech.done FORCE
	$(call update_hash,$@,flow/scripts/synth.tcl flow/scripts/fbm_rtl.tcl flow/fbm.mk $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) \
	    $(TECH_DIR)/inputs.sha)

$(fbm_eco_DIR)/synth/synth.v: $(fbm_eco_DIR)/synth/inputs.sha
	cd $(ECO_SRC) && $(fbm_eco_SYNTH_ENV) $(YOSYS) -q -l $(abspath $(@D))/rtl.log -c $(abspath flow/scripts/fbm_rtl.tcl)
	cd $(ECO_SRC) && $(fbm_eco_SYNTH_ENV) RTL_FILES="$$(cat $(abspath $(@D))/rtl_files.txt)" SYNTH_PARAMS= PERIOD_PS=$(fbm_PERIOD_PS) \
	    $(YOSYS) -q -l $(abspath $(@D))/synth.log -c $(abspath flow/scripts/synth.tcl)
	grep -B2 -A40 "cells$$" $(@D)/stat.txt

fbm_eco-synth: $(fbm_eco_DIR)/synth/synth.v

.PHONY: eco-src fbm_eco-synth

# PATCH NETLIST
# The patch module is synthesized alone with the flow's cell lists, and eco_patch.py joins
# its ports to the start database's registers as the map names them.
fbm_eco_PATCH := $(fbm_eco_DIR)/patch
fbm_eco_PATCH_RTL := eco/fbm_eco_free_pages_low.sv
fbm_eco_PATCH_MAP := eco/fbm_eco_free_pages_low.map

$(fbm_eco_PATCH)/inputs.sha: $(TECH_DIR)/tech.done FORCE
	$(call update_hash,$@,flow/scripts/eco_patch_synth.tcl flow/scripts/eco_patch.py $(fbm_eco_PATCH_RTL) $(fbm_eco_PATCH_MAP) \
	    $(TECH_DIR)/inputs.sha)

$(fbm_eco_PATCH)/patch.tcl: $(fbm_eco_PATCH)/inputs.sha
	PATCH_TOP=fbm_eco_free_pages_low PATCH_RTL=$(fbm_eco_PATCH_RTL) PATCH_DIR=$(@D) TECH_DIR=$(TECH_DIR) \
	    $(YOSYS) -q -l $(@D)/synth.log -c flow/scripts/eco_patch_synth.tcl
	python3 flow/scripts/eco_patch.py --liberty $(STDCELL_SLOW_LIB) --netlist $(@D)/patch.json --top fbm_eco_free_pages_low \
	    --map $(fbm_eco_PATCH_MAP) --out $@ | tee $(@D)/patch.log; exit $${PIPESTATUS[0]}
	grep -A30 "cells$$" $(@D)/stat.txt

fbm_eco-patch: $(fbm_eco_PATCH)/patch.tcl

.PHONY: fbm_eco-patch

# FUNCTIONAL STAGE
# The patch is stitched into the routed top, placed with every start cell locked, joined to a scan chain,
# repaired and routed incrementally. The base flow's ECO rounds, wire order and final stage follow.
$(fbm_eco_DIR)/functional/inputs.sha: $(fbm_eco_PATCH)/patch.tcl $(fbm_eco_START) FORCE
	$(call update_hash,$@,flow/scripts/fbm_eco.tcl flow/scripts/fbm_scan_chains.tcl flow/scripts/scan_chains.tcl \
	    flow/scripts/parasitics.tcl $(FLOW_SCRIPTS) $(fbm_eco_SETTINGS) $(fbm_eco_SDC) flow/fbm_eco.mk $(fbm_eco_PATCH)/patch.tcl \
	    $(TECH_DIR)/inputs.sha $(fbm_DIR)/final/inputs.sha)

$(fbm_eco_DIR)/functional/functional.odb: $(fbm_eco_DIR)/functional/inputs.sha
	$(fbm_eco_ENV) START_DB=$(fbm_eco_START) ECO_PATCH=$(fbm_eco_PATCH)/patch.tcl STITCH_LOG=$(fbm_eco_STITCH_LOG) \
	    $(OPENROAD) -log $(@D)/functional.log flow/scripts/fbm_eco.tcl

fbm_eco-functional: $(fbm_eco_DIR)/functional/functional.odb

$(eval $(call openroad_stage,fbm_eco,eco,functional/functional.odb,eco.tcl extract.tcl parasitics.tcl))
$(eval $(call openroad_stage,fbm_eco,eco2,eco/eco.odb,eco.tcl extract.tcl parasitics.tcl))

$(fbm_eco_DIR)/wire_order/inputs.sha: $(fbm_eco_DIR)/eco2/eco2.odb FORCE
	$(call update_hash,$@,flow/scripts/wire_order.py $(fbm_eco_DIR)/eco2/inputs.sha)

$(fbm_eco_DIR)/wire_order/wire_order.odb: $(fbm_eco_DIR)/wire_order/inputs.sha
	openroad -no_init -no_splash -python -exit flow/scripts/wire_order.py $(fbm_eco_DIR)/eco2/eco2.odb $@ \
	    $(@D)/wire_order.txt > $(@D)/wire_order.log 2>&1 || { tail -20 $(@D)/wire_order.log; exit 1; }
	cat $(@D)/wire_order.txt

$(eval $(call openroad_stage,fbm_eco,final,wire_order/wire_order.odb,final.tcl parasitics.tcl))

$(fbm_eco_DIR)/final/gds.sha: $(fbm_eco_DIR)/final/final.odb FORCE
	$(call update_hash,$@,flow/scripts/stream_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(fbm_BLOCK_GDS) $(fbm_eco_DIR)/final/inputs.sha)

$(fbm_eco_DIR)/final/final.gds: $(fbm_eco_DIR)/final/gds.sha
	$(fbm_eco_ENV) BLOCK_GDS="$(fbm_BLOCK_GDS)" klayout -zz -rd design=fbm -rd def_path=$(@D)/final.def -rd gds_path=$@ \
	    -rd cell_gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds" -r flow/scripts/stream_gds.py 2>&1 | tee $(@D)/gds.log
	grep -q "^wrote " $(@D)/gds.log

fbm_eco-gds: $(fbm_eco_DIR)/final/final.gds

.PHONY: fbm_eco-functional fbm_eco-eco fbm_eco-eco2 fbm_eco-final fbm_eco-gds

# CHECKS ON THE ECO'S LAYOUT
# The project's own checks that read a layout run on the ECO's as they run on the base's. The stage
# margins and the layer RC correlation stay those of the base build, which the ECO does not rebuild.
ECO_CHECK_DIR := $(fbm_eco_DIR)/check
ECO_SCAN_DIR := $(SCAN_DIR)/eco

eco-floorplan-check: $(fbm_eco_DIR)/final/final.odb
	$(fbm_eco_ENV) CHECK_DB=$(fbm_eco_DIR)/final/final.odb $(OPENROAD) scripts/check_top_floorplan.tcl

eco-flat-timing:
	$(MAKE) flat-timing FLAT_DIR=$(BUILD)/flat_eco FLAT_TOP_NETLIST=$(fbm_eco_DIR)/final/final.v \
	    FLAT_TOP_SPEF=$(fbm_eco_DIR)/final/final_CORNER.spef

# The ECO's scan report lists every chain with the flops that it added.
$(ECO_SCAN_DIR)/fbm.v: FORCE
	@mkdir -p $(@D)
	$(fbm_eco_ENV) THREADS=$(CHECK_THREADS) SCAN_DB=$(fbm_eco_DIR)/final/final.odb SCAN_NETLIST=$@ \
	    $(CHECK_OPENROAD) -log $(ECO_SCAN_DIR)/fbm_netlist.log scripts/scan_shift.tcl

eco-check-scan: $(ECO_SCAN_DIR)/fbm.v
	$(MAKE) $(SCAN_DIR)/fbm_quarter.v SCAN_STAGE=final
	$(SCAN_SHIFT) --netlist $< --top fbm --stitch-log $(fbm_eco_DIR)/functional/functional.log \
	    --quarter-netlist $(SCAN_DIR)/fbm_quarter.v --quarter-stitch-log $(BUILD)/fbm_quarter/global/global.log \
	    --work $(ECO_SCAN_DIR)/top 2>&1 | tee $(ECO_SCAN_DIR)/top.log; exit $${PIPESTATUS[0]}

eco-check-x: $(ECO_SRC)/patched.done $(fbm_eco_DIR)/synth/synth.v
	$(X_CHECK) --top fbm --design-json designs/fbm_eco.json $(X_IDLE) --controls $(X_TOP_CONTROLS) --work $(X_DIR)/eco_rtl
	$(X_CHECK) --top fbm --sources $(fbm_eco_DIR)/synth/synth.v $(fbm_quarter_RTL) --cells $(X_IDLE) \
	    --controls $(X_TOP_CONTROLS) --work $(X_DIR)/eco_netlist

eco-power-sources-check:
	tclsh scripts/power_sources.tcl check $(POWER_SOURCES_GRID) signoff/fbm_eco.toml

# No cell of the ECO may be left without loads. The bad case adds one such gate to a copy of the final
# database.
eco-unloaded-check: $(fbm_eco_DIR)/final/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	START_DB=$(fbm_eco_START) CHECK_DB=$< openroad -no_init -no_splash -exit scripts/unloaded_cells.tcl 2>&1 \
	    | tee $(ECO_CHECK_DIR)/unloaded.log; exit $${PIPESTATUS[0]}

eco-unloaded-check-bad: $(fbm_eco_DIR)/final/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	GOOD_DB=$< BAD_DB=$(ECO_CHECK_DIR)/unloaded_bad.odb openroad -no_init -no_splash -exit tests/cases/unloaded_bad.tcl \
	    > $(ECO_CHECK_DIR)/unloaded_bad_db.log 2>&1
	! START_DB=$(fbm_eco_START) CHECK_DB=$(ECO_CHECK_DIR)/unloaded_bad.odb openroad -no_init -no_splash -exit \
	    scripts/unloaded_cells.tcl > $(ECO_CHECK_DIR)/unloaded_bad.log 2>&1
	rm -f $(ECO_CHECK_DIR)/unloaded_bad.odb
	cat $(ECO_CHECK_DIR)/unloaded_bad.log
	grep -q "^FAIL  unloaded_bad_gate (sg13g2_inv_2) reaches no port, flop or block" $(ECO_CHECK_DIR)/unloaded_bad.log
	grep -q "^FAIL  unloaded cells: 1 added" $(ECO_CHECK_DIR)/unloaded_bad.log

# SIGN-OFF OF THE ECO
eco-checks: fbm_eco-gds
	$(MAKE) -k eco-floorplan-check eco-flat-timing eco-check-scan eco-check-x eco-power-sources-check eco-unloaded-check \
	    eco-unloaded-check-bad

eco-signoff: eco-src fbm_eco-synth fbm_eco-gds
	status=0; \
	signoff run signoff/fbm_eco.toml --out $(BUILD)/signoff/fbm_eco || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# HAND-OFF OF THE ECO
# The hand-off rules of the base, with the ECO's top as the source, into a folder beside the base's.
eco-handoff: fbm_eco-gds
	$(MAKE) handoff HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_TOP_DIR=$(fbm_eco_DIR) HANDOFF_TOP_SDC=$(fbm_eco_SDC)

ifeq ($(HANDOFF_DIR),$(BUILD)/handoff)
handoff: eco-handoff
endif

.PHONY: eco-floorplan-check eco-flat-timing eco-check-scan eco-check-x eco-power-sources-check eco-unloaded-check eco-unloaded-check-bad eco-checks \
    eco-signoff eco-handoff

# PICTURE OF THE CHANGED AREA
# The cells that the ECO named (its patch gates, leaf buffers and new flops) over the cells
# of the band, from the final DEF.
ECO_CELLS := ^(eco|u_regs\.free_pages_low|u_regs\.free_pages_loaded|u_regs\.write_free_pages_low)

eco-image: $(fbm_eco_DIR)/final/final.odb
	$(fbm_eco_ENV) MACRO_LEFS="$(abspath $(fbm_MACRO_LEFS))" ECO_CELLS='$(ECO_CELLS)' klayout -zz \
	    -rd def_path=$(fbm_eco_DIR)/final/final.def -rd png_path=runs/fbm_eco_changes.png -rd width=1200 -rd height=400 \
	    -r flow/scripts/eco_image.py

.PHONY: eco-image
