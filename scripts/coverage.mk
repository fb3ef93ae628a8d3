SIGNOFF ?= signoff
COVERAGE_DIR = build/coverage/mcr_top

.PHONY: coverage

# The top's runs hold all of the unit's RTL, the partitions' included, so CI
# measures the top alone. Whole sign-off runs measure every level.
coverage:
	$(SIGNOFF) run signoff/mcr_top.toml --only coverage -j 4 -v --out $(COVERAGE_DIR)

CI_TARGETS += coverage
