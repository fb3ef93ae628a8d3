LEVELS = mcr_top mcr_ingress mcr_block
SIGNOFF ?= signoff

# checks run by sign-off on the sources at every landing
FUNCTION_CHECKS = lock,design,bench,mutants

OWN_CHECKS = xcheck xcheck-bad $(foreach p,$(PARTITIONS),$(p)-scan-flush $(p)-scan-flush-bad) mcr_top-scan-flush

# The partitions go first, since the top reads their views. The top stops at
# global route: its detailed-route stage overflowed global routing in the
# latest clean rebuild, an open item.
LAYOUT_STEPS = $(foreach p,$(PARTITIONS),$(p)-handoff) top-route top-early

CI_STEPS = test-model signoff-lock $(foreach l,$(LEVELS),function-$(l)) $(LAYOUT_STEPS) $(CI_TARGETS) $(OWN_CHECKS)

.PHONY: ci test-model signoff-lock top-early mcr_top-scan-flush

# every step runs, and the count closes the log
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	$(PYTHON) -m pytest -q tests

signoff-lock:
	$(SIGNOFF) lock

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS)

top-early: build/mcr_top/placed.def
	$(SIGNOFF) run signoff/mcr_top.toml --early build/mcr_top/placed.def

# the top's chains run through the partitions' own
mcr_top-scan-flush:
	$(MAKE) scan-flush LEVEL=mcr_top
