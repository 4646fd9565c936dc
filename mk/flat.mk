# FLAT TIMING
# Both levels' final netlists, each quarter's parasitics at its instance path, every mode and corner. The
# targets depend on no stage, so that they never start a rebuild, and the script names each missing input.
FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS := $(shell n=$$(nproc); echo $$(( n < 4 ? n : 4 )))
FLAT_STA := sta -no_init -no_splash -exit
FLAT_TOP_NETLIST ?= $(BUILD)/fbm/final/final.v
FLAT_TOP_SPEF ?= $(BUILD)/fbm/final/final_CORNER.spef
FLAT_QUARTER_NETLIST ?= $(BUILD)/fbm_quarter/final/final.v
FLAT_QUARTER_SPEF ?= $(BUILD)/fbm_quarter/final/final_CORNER.spef
FLAT_FINAL_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_QUARTER_NETLIST=$(FLAT_QUARTER_NETLIST) FLAT_QUARTER_SPEF=$(FLAT_QUARTER_SPEF) FLAT_SDC=$(fbm_SDC)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(FLAT_FINAL_INPUTS) FLAT_OUT=$(FLAT_DIR) FLAT_THREADS=$(FLAT_THREADS) $(FLAT_STA) scripts/flat_timing.tcl

# TRIAL
# Before the top is routed, its netlist and wire estimate come from a placed database (the clock tree stage
# unless FLAT_TRIAL_DB names another), with the quarter's final netlist and parasitics. The estimate uses
# the per-layer table at every corner, and the script runs in development mode, which never gives PASS.
# Nets named like an instance are renamed as in the final stage, or the SPEF reader takes them for pins.
FLAT_TRIAL_DB ?= $(BUILD)/fbm/cts/cts.odb
FLAT_TRIAL_QUARTER ?= $(BUILD)/fbm_quarter/final
FLAT_TRIAL_DIR := $(FLAT_DIR)/trial

define FLAT_TRIAL_EXPORT
read_liberty $(STDCELL_SLOW_LIB)
read_db $(FLAT_TRIAL_DB)
set block [ord::get_db_block]
foreach net [$$block getNets] {
    if {[$$block findInst [$$net getName]] ne "NULL"} {
        $$net rename "[$$net getName]_net"
    }
}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$$lib getMasters] {
        if {[$$master getType] eq "CORE_SPACER"} {
            lappend physical_only [$$master getName]
        }
    }
}
write_verilog -remove_cells $$physical_only $(FLAT_TRIAL_DIR)/fbm.v
source $(TECH_DIR)/layer_rc.tcl
estimate_parasitics -placement -spef_file $(FLAT_TRIAL_DIR)/fbm_estimated.spef
endef

# The folder is made first, because make writes the export script while it expands the recipe.
$(FLAT_TRIAL_DIR):
	mkdir -p $@

flat-timing-trial: | $(FLAT_TRIAL_DIR)
	$(file >$(FLAT_TRIAL_DIR)/export.tcl,$(FLAT_TRIAL_EXPORT))
	openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit -log $(FLAT_TRIAL_DIR)/export.log $(FLAT_TRIAL_DIR)/export.tcl
	FLAT_DEVELOPMENT=1 FLAT_TOP_NETLIST=$(FLAT_TRIAL_DIR)/fbm.v FLAT_TOP_SPEF=$(FLAT_TRIAL_DIR)/fbm_estimated.spef \
	    FLAT_QUARTER_NETLIST=$(FLAT_TRIAL_QUARTER)/final.v FLAT_QUARTER_SPEF=$(FLAT_TRIAL_QUARTER)/final_CORNER.spef \
	    FLAT_SDC=$(fbm_SDC) FLAT_OUT=$(FLAT_TRIAL_DIR) FLAT_THREADS=$(FLAT_THREADS) $(FLAT_STA) scripts/flat_timing.tcl

# BAD CASES
# Four copies of a one-register quarter whose clock passes two delay cells, under a 1 ns clock. Hold fails
# into every quarter at every corner and setup out of it at the slow and typical corners, which neither level
# shows alone. The quarter's SPEF leaves one net out and names one that does not exist. The mean clock
# arrival must be 0, from the top's registers alone, where the quarters' would make it 0.215 ns at the fast
# corner. A second run names a SPEF that is missing.
FLAT_BAD := tests/cases/flat_timing_bad
FLAT_BAD_INPUTS := FLAT_TOP_NETLIST=$(FLAT_BAD)/fbm.v FLAT_TOP_SPEF=$(FLAT_BAD)/fbm_CORNER.spef \
    FLAT_QUARTER_NETLIST=$(FLAT_BAD)/fbm_quarter.v FLAT_SDC=$(FLAT_BAD)/fbm.sdc FLAT_OUT=$(FLAT_DIR)/bad

flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad
	! $(FLAT_BAD_INPUTS) FLAT_QUARTER_SPEF=$(FLAT_BAD)/fbm_quarter_CORNER.spef \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/timing.log 2>&1
	cat $(FLAT_DIR)/bad/timing.log
	grep -q "^FAIL  func slow setup: -[0-9.]* ns at 4 endpoints, worst u_quarter[0-3]/register/Q -> capture[0-3]/D" $(FLAT_DIR)/bad/timing.log
	grep -q "^FAIL  shift fast hold: -[0-9.]* ns at 4 endpoints, worst launch/Q -> u_quarter[0-3]/register/D" $(FLAT_DIR)/bad/timing.log
	grep -q "^FAIL  func typ spef u_quarter3: .* net stale_net not found" $(FLAT_DIR)/bad/timing.log
	grep -q "^FAIL  func fast parasitics: 4 loaded nets" $(FLAT_DIR)/bad/timing.log
	grep -q "^FAIL  flat timing$$" $(FLAT_DIR)/bad/timing.log
	grep -Eq "^func +fast +core_clk +0\.000 +0\.000 +(launch|capture[0-3])/CLK$$" $(FLAT_DIR)/bad/timing.log
	! $(FLAT_BAD_INPUTS) FLAT_QUARTER_SPEF=$(FLAT_BAD)/missing_CORNER.spef \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad/missing.log 2>&1
	cat $(FLAT_DIR)/bad/missing.log
	grep -q "^FAIL  input: missing $(FLAT_BAD)/missing_typ.spef" $(FLAT_DIR)/bad/missing.log
	! grep -q "^started" $(FLAT_DIR)/bad/missing.log
	@echo "flat timing failed on both bad cases, as it must"

.PHONY: flat-timing flat-timing-trial flat-timing-bad
