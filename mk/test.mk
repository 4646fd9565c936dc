# LANDING CHECKS

test:
	scripts/run_tests.sh

.PHONY: test
