# LANDING CHECKS

test:
	scripts/run_tests.sh

.PHONY: test

# SIGN-OFF
# Every level from its sources to its latest stage, the command on each, then the project's own checks. The
# top is not routed yet, so its run reads what the flow has built so far and its misses stand in
# signoff/pending.
signoff:
	status=0; \
	$(MAKE) -k quarter-signoff || status=1; \
	$(MAKE) -k top || status=1; \
	signoff run signoff/fbm.toml --out $(BUILD)/signoff/fbm || status=1; \
	$(MAKE) -k check-scan-quarter check-scan-top check-x-rtl check-x-netlist || status=1; \
	exit $$status

.PHONY: signoff
