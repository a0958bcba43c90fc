.PHONY: ci function-checks early-checks

CI_OUT := build/ci

# flow steps run one after another; the function checks run beside them, on their own threads
CI_FLOW_STEPS := reset-xcheck reset-xcheck-fault place check-floorplan check-floorplan-fault early-checks

# a failed step does not stop the others, every step is counted
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/function-checks.status
	@( if $(MAKE) --no-print-directory function-checks > $(CI_OUT)/function-checks.log 2>&1; \
	   then echo 0; else echo 1; fi > $(CI_OUT)/function-checks.status ) & \
	function_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "step $$step passed"; \
	  else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	wait $$function_pid; \
	echo "== function-checks"; \
	cat $(CI_OUT)/function-checks.log; \
	if [ "$$(cat $(CI_OUT)/function-checks.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "step function-checks passed"; \
	else failed=$$((failed + 1)); echo "step function-checks FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# bench, coverage and mutants on the rtl; an open item listed in tb/pending keeps the run open, not failed
function-checks:
	signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

# constraints and taps on the placed database, in every mode and corner
early-checks: $(BUILD_DIR)/3_place.odb
	signoff run signoff/rre.toml --early $(BUILD_DIR)/3_place.odb -j $(THREADS) --out $(CI_OUT)/early
