# SCAN SHIFT
# The stitched netlists are written from the placed databases (SCAN_STAGE=global for CI), and the top is simulated with every quarter's
# own stitched netlist in place of its black box.
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := $(shell n=$$(nproc); echo $$(( n < 4 ? n : 4 )))
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_STAGE ?= place
SCAN_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(BUILD)/tech/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
SCAN_SHIFT := python3 scripts/scan_shift.py --liberty $(SCAN_LIBERTY) --jobs $(CHECK_THREADS)

$(SCAN_DIR)/fbm_quarter.v: FORCE
	@mkdir -p $(@D)
	$(fbm_quarter_ENV) THREADS=$(CHECK_THREADS) SCAN_DB=$(BUILD)/fbm_quarter/$(SCAN_STAGE)/$(SCAN_STAGE).odb SCAN_NETLIST=$@ \
	    $(CHECK_OPENROAD) -log $(SCAN_DIR)/fbm_quarter_netlist.log scripts/scan_shift.tcl

$(SCAN_DIR)/fbm.v: FORCE
	@mkdir -p $(@D)
	$(fbm_ENV) THREADS=$(CHECK_THREADS) SCAN_DB=$(BUILD)/fbm/$(SCAN_STAGE)/$(SCAN_STAGE).odb SCAN_NETLIST=$@ \
	    $(CHECK_OPENROAD) -log $(SCAN_DIR)/fbm_netlist.log scripts/scan_shift.tcl

check-scan-quarter: $(SCAN_DIR)/fbm_quarter.v
	$(SCAN_SHIFT) --netlist $< --top fbm_quarter --stitch-log $(BUILD)/fbm_quarter/global/global.log \
	    --work $(SCAN_DIR)/quarter 2>&1 | tee $(SCAN_DIR)/quarter.log; exit $${PIPESTATUS[0]}

check-scan-top: $(SCAN_DIR)/fbm.v $(SCAN_DIR)/fbm_quarter.v
	$(SCAN_SHIFT) --netlist $< --top fbm --stitch-log $(BUILD)/fbm/global/global.log \
	    --quarter-netlist $(SCAN_DIR)/fbm_quarter.v --quarter-stitch-log $(BUILD)/fbm_quarter/global/global.log \
	    --work $(SCAN_DIR)/top 2>&1 | tee $(SCAN_DIR)/top.log; exit $${PIPESTATUS[0]}

# The recorded edit swaps two scan inputs of quarter chain 0 and cuts one of chain 1, and the check must
# fail on both chains.
check-scan-bad: $(SCAN_DIR)/fbm_quarter.v
	$(SCAN_SHIFT) --netlist $< --top fbm_quarter --stitch-log $(BUILD)/fbm_quarter/global/global.log \
	    --edit tests/cases/scan_shift_bad.txt --work $(SCAN_DIR)/bad
	! $(SCAN_SHIFT) --netlist $(SCAN_DIR)/bad/fbm_quarter.v --top fbm_quarter \
	    --stitch-log $(BUILD)/fbm_quarter/global/global.log --work $(SCAN_DIR)/bad > $(SCAN_DIR)/bad.log 2>&1
	cat $(SCAN_DIR)/bad.log
	grep -q "^FAIL  chain 0: .* bits differ" $(SCAN_DIR)/bad.log
	grep -q "^FAIL  chain 1: not found" $(SCAN_DIR)/bad.log
	grep -q "^FAIL  scan shift" $(SCAN_DIR)/bad.log
	@echo "scan shift check failed on the edited netlist, as it must"

.PHONY: check-scan-quarter check-scan-top check-scan-bad

# FOUR-STATE AFTER RESET
# Data inputs are X. Every valid, ready and credit input is held at 0, because an X valid after reset is
# accepted as an X transfer and turns the state behind the port to X in any valid/ready design.
# check-x-rtl-all-x leaves those inputs at X as well, for comparison.
X_DIR := $(CHECKS_DIR)/x
X_IDLE := --idle 'valid$$|ready$$|credit$$'
X_CHECK := python3 scripts/x_after_reset.py
X_TOP_CONTROLS := fs0_ready fs1_ready fs2_ready fs3_ready roi_ready go_valid s_axi_awready s_axi_wready \
    s_axi_arready s_axi_bvalid s_axi_rvalid
X_QUARTER_CONTROLS := fs_ready fe_start_valid fe_done_valid rd_valid qr_valid

check-x-rtl:
	$(X_CHECK) --top fbm --design-json designs/fbm.json $(X_IDLE) --controls $(X_TOP_CONTROLS) --work $(X_DIR)/rtl

check-x-rtl-all-x:
	$(X_CHECK) --top fbm --design-json designs/fbm.json --controls $(X_TOP_CONTROLS) --work $(X_DIR)/rtl_all_x

check-x-netlist:
	$(X_CHECK) --top fbm --sources $(BUILD)/fbm/synth/synth.v $(fbm_quarter_RTL) --cells $(X_IDLE) \
	    --controls $(X_TOP_CONTROLS) --work $(X_DIR)/netlist_top
	$(X_CHECK) --top fbm_quarter --sources $(BUILD)/fbm_quarter/synth/synth.v --cells $(X_IDLE) \
	    --controls $(X_QUARTER_CONTROLS) --work $(X_DIR)/netlist_quarter

check-x-bad:
	! $(X_CHECK) --top x_after_reset_bad --sources tests/cases/x_after_reset_bad.sv $(X_IDLE) \
	    --controls fs_ready fe_start_valid --work $(X_DIR)/bad > $(X_DIR)/bad.log 2>&1
	cat $(X_DIR)/bad.log
	grep -q "^UNKNOWN .* fs_ready" $(X_DIR)/bad.log
	! grep -q "^UNKNOWN .* fe_start_valid" $(X_DIR)/bad.log
	grep -q "^FAIL  x after reset" $(X_DIR)/bad.log
	@echo "four-state check failed on the unreset ready, as it must"

.PHONY: check-x-rtl check-x-rtl-all-x check-x-netlist check-x-bad
