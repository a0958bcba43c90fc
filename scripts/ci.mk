.PHONY: ci function-checks early-checks

CI_OUT := build/ci

# the checks of every landing, each counted; a failed step does not stop the others
CI_STEPS := function-checks reset-xcheck reset-xcheck-fault place check-floorplan check-floorplan-fault early-checks

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step passed"; \
	  else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# bench and mutants on the rtl; an open item listed in tb/pending keeps the run open, not failed
function-checks:
	signoff run signoff/rre.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/function

# constraints and taps on the placed database, in every mode and corner
early-checks: $(BUILD_DIR)/3_place.odb
	signoff run signoff/rre.toml --early $(BUILD_DIR)/3_place.odb -j $(THREADS) --out $(CI_OUT)/early
