# GDS ANTENNAS
# Sign-off's antenna check is check_antennas on the database, which sees a hardened block only through its
# LEF, and the kit's antenna deck counts a diode or driver that only a higher metal joins. This check runs a
# copy of the kit's deck, made here by sed, in which a diffusion counts only on the layers where metal already
# joins it to the gate, and every gate is held to the limit without a diode. It reads each level's GDS, with
# the metal and gates inside the SRAMs and quarters, and can take over half an hour on the top. A gate up to
# 10% over its limit (220 for the metal rule) is listed and accepted, since the copy charges gates that the
# kit's deck passes.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

# $(call antenna_run,NAME,GDS,TOP CELL)
antenna_run = rm -f $(ANTENNA_DIR)/$(1).txt; \
    klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$(abspath $(ANTENNA_DIR))/$(1).lyrdb \
        -rd threads=$(FLOW_THREADS) > $(ANTENNA_DIR)/$(1).log 2>&1 && \
    python3 scripts/antenna_report.py $(ANTENNA_DIR)/$(1).lyrdb $(ANTENNA_DIR)/$(1).log $(1) > $(ANTENNA_DIR)/$(1).txt; \
    status=$$?; cat $(ANTENNA_DIR)/$(1).txt; exit $$status

antenna-gds-fbm_quarter: $(ANTENNA_DECK) $(BUILD)/fbm_quarter/final/final.gds
	$(call antenna_run,fbm_quarter,$(BUILD)/fbm_quarter/final/final.gds,fbm_quarter)

antenna-gds-fbm: $(ANTENNA_DECK) $(BUILD)/fbm/final/final.gds
	$(call antenna_run,fbm,$(BUILD)/fbm/final/final.gds,fbm)

antenna-gds: antenna-gds-fbm_quarter antenna-gds-fbm

# The check must fail on three gates of the case, the one without a diode, the one whose diode only Metal2
# joins and the one 15% over the limit. It must accept the gate 5% over and pass the one whose diode Metal1
# joins. The kit's deck passes the second.
antenna-gds-bad: $(ANTENNA_DECK)
	klayout -zz -rd input=tests/cases/antenna_bad.txt -rd output=$(ANTENNA_DIR)/antenna_bad.gds -rd topcell=antenna_bad \
	    -r scripts/antenna_case.py
	! ( $(call antenna_run,antenna_bad,$(ANTENNA_DIR)/antenna_bad.gds,antenna_bad) )
	grep -q '^FAIL  antenna: antenna_bad, 3 gates more than 10% over a ratio limit, 1 within 10% over it, 0 other markers$$' \
	    $(ANTENNA_DIR)/antenna_bad.txt
	grep -q '^ *gate at (1.000, 0.500): 769 on Metal1, against 200$$' $(ANTENNA_DIR)/antenna_bad.txt
	grep -q '^ *gate at (31.000, 0.500): 769 on Metal1, against 200$$' $(ANTENNA_DIR)/antenna_bad.txt
	grep -q '^ *gate at (121.000, 0.500): 230 on Metal1, against 200$$' $(ANTENNA_DIR)/antenna_bad.txt
	grep -q '^ *gate at (91.000, 0.500): 210 on Metal1, against 200$$' $(ANTENNA_DIR)/antenna_bad.txt
	test $$(grep -c '^ *gate at' $(ANTENNA_DIR)/antenna_bad.txt) -eq 4
	@echo "antenna check failed on the bad case, as it must"

.PHONY: antenna-gds antenna-gds-fbm_quarter antenna-gds-fbm antenna-gds-bad
