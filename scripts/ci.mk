.PHONY: ci function-checks early-checks bare-ports-fault

CI_OUT := build/ci

# The function checks run beside the whole flow and the reset checks beside placement. The checks
# of the placed database then run side by side, with the database taken as it stands (make -o),
# so that no step looks at the stamps while another does.
CI_RESET_STEPS := reset-xcheck reset-xcheck-fault
CI_PLACED_STEPS := check-floorplan check-floorplan-fault early-checks bare-ports-fault
CI_STEPS := $(CI_RESET_STEPS) place $(CI_PLACED_STEPS) function-checks

# a step's output goes to its log and its exit status to a file of its own
ci_run = if $(MAKE) --no-print-directory $(2) $(1) > $(CI_OUT)/$(1).log 2>&1; then echo 0; else echo 1; fi \
  > $(CI_OUT)/$(1).status

# a failed step does not stop the others, every step is counted; the placed checks do not run
# without a placed database and count as failed
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.status
	@start=$$(date +%s); \
	( $(call ci_run,function-checks) ) & function_pid=$$!; \
	( for step in $(CI_RESET_STEPS); do $(call ci_run,$$step); done ) & reset_pid=$$!; \
	$(call ci_run,place); \
	placed_pids=""; \
	for step in $(CI_PLACED_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/place.status)" = 0 ]; then \
	    ( $(call ci_run,$$step,-o $(BUILD_DIR)/3_place.odb) ) & placed_pids="$$placed_pids $$!"; \
	  else \
	    echo "not run: placement failed" > $(CI_OUT)/$$step.log; echo 1 > $(CI_OUT)/$$step.status; \
	  fi; \
	done; \
	wait $$reset_pid $$placed_pids $$function_pid; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_OUT)/$$step.log; \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "step $$step passed"; \
	  else failed=$$((failed + 1)); echo "step $$step FAILED"; fi; \
	done; \
	echo "ci run time $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# bench, coverage and mutants on the rtl; an open item listed in tb/pending keeps the run open, not failed
function-checks:
	signoff run signoff/rre.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

# constraints and taps on the placed database, in every mode and corner
early-checks: $(BUILD_DIR)/3_place.odb
	signoff run signoff/rre.toml --early $(BUILD_DIR)/3_place.odb -j $(THREADS) --out $(CI_OUT)/early

# the global-route stage's bare-port check on the placed database, whose scan inputs drive their
# first scan flop directly
bare-ports-fault: $(BUILD_DIR)/3_place.odb
	@tests/cases/bare_ports.sh $(BUILD_DIR)/3_place.odb
