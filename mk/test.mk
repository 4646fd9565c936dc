# LANDING CHECKS

test:
	scripts/run_tests.sh

.PHONY: test

# SIGN-OFF
# Every level from its sources to its GDS and views, the command on each, then the project's own checks on
# the same build, and last the ECO of release 1.3 on the routed top with its own checks. A failure does not stop the later steps, and the target fails if any step failed.
signoff:
	status=0; \
	$(MAKE) -k quarter-signoff || status=1; \
	$(MAKE) -k top-final || status=1; \
	$(MAKE) -k top-power-sources-check top-power-sources-check-bad || status=1; \
	signoff run signoff/fbm.toml --out $(BUILD)/signoff/fbm || status=1; \
	$(MAKE) -k top-margins flat-timing flat-timing-bad || status=1; \
	$(MAKE) -k quarter-floorplan-check CHECK_STAGE=final || status=1; \
	$(MAKE) -k top-floorplan-check TOP_CHECK_STAGE=final || status=1; \
	$(MAKE) -k check-scan-quarter check-scan-top SCAN_STAGE=final || status=1; \
	$(MAKE) -k check-x-rtl check-x-netlist || status=1; \
	$(MAKE) -k eco-signoff || status=1; \
	exit $$status

.PHONY: signoff
