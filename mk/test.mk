# LANDING CHECKS

test:
	scripts/run_tests.sh

.PHONY: test

# SIGN-OFF
# Every level from its sources to its GDS and views, the command on each, then the project's own checks on
# the same build. The quarter is built first. Its sign-off and then its antenna check run beside the top's
# flow. The top's sign-off starts only after both have ended, because its levels and lvs checks read the
# quarter's report, and one KLayout deck on the top takes over 17 GB. The top's antenna check follows it. A
# failure does not stop the later steps, and the target fails if any step failed.
signoff-run-fbm_quarter: quarter-final
	signoff run signoff/fbm_quarter.toml --out $(BUILD)/signoff/fbm_quarter

signoff-run-fbm: top-final
	signoff run signoff/fbm.toml --out $(BUILD)/signoff/fbm

signoff-quarter-level:
	status=0; \
	$(MAKE) -k signoff-run-fbm_quarter || status=1; \
	$(MAKE) -k antenna-gds-fbm_quarter || status=1; \
	exit $$status

signoff-top-level:
	status=0; \
	$(MAKE) -k signoff-run-fbm || status=1; \
	$(MAKE) -k antenna-gds-fbm || status=1; \
	exit $$status

signoff-levels:
	status=0; \
	$(MAKE) -k -j2 --output-sync=target signoff-quarter-level top-final || status=1; \
	$(MAKE) -k signoff-top-level || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) -k quarter-final || status=1; \
	$(MAKE) -k signoff-levels || status=1; \
	$(MAKE) -k antenna-gds-bad || status=1; \
	$(MAKE) -k quarter-margins quarter-rc-correlation quarter-slack-split quarter-clock-skew quarter-checks-bad || status=1; \
	$(MAKE) -k top-power-sources-check top-power-sources-check-bad || status=1; \
	$(MAKE) -k top-margins flat-timing flat-timing-bad || status=1; \
	$(MAKE) -k quarter-floorplan-check CHECK_STAGE=final || status=1; \
	$(MAKE) -k top-floorplan-check TOP_CHECK_STAGE=final || status=1; \
	$(MAKE) -k check-scan-quarter check-scan-top SCAN_STAGE=final || status=1; \
	$(MAKE) -k check-x-rtl check-x-netlist || status=1; \
	exit $$status

.PHONY: signoff signoff-levels signoff-quarter-level signoff-top-level signoff-run-fbm_quarter signoff-run-fbm

# RELEASE
# The release bars on the build that make signoff left, each configuration into a folder of its own, one level
# after the other for the same reasons as above. Nothing is rebuilt here.
release-run-%:
	signoff run signoff/$*.toml --release --out $(BUILD)/release/$*

release:
	status=0; \
	$(MAKE) -k release-run-fbm_quarter || status=1; \
	$(MAKE) -k release-run-fbm || status=1; \
	exit $$status

.PHONY: release
