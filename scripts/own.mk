.PHONY: own-checks own-checks-faults scan-shift slvt-share chain-balance start-utilisation hold-buffers clock-tree

BUILD_DIR ?= build/rre
LIB_DIR ?= $(BUILD_DIR)/lib
FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR ?= $(BUILD_DIR)/checks
FINAL_DB ?= $(BUILD_DIR)/7_eco.odb
FLOORPLAN_DB ?= $(BUILD_DIR)/2_floorplan.odb
CHAIN_FILE ?= $(BUILD_DIR)/reports/scan_chains.txt
SPEF_DIR ?= build/signoff/rre/parasitics
CHECK_MODES ?= func mbist shift
CHECK_CORNERS ?= SS FF
CHECK_OPENROAD := openroad -exit -no_init -threads 1
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# the targets that the signoff command does not measure, each counted; a failed one does not stop the others
OWN_CHECKS := scan-shift slvt-share chain-balance start-utilisation hold-buffers clock-tree reset-xcheck

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check $$check FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the databases are read as they stand, so that a check never starts the flow
scan-shift:
	@scripts/scan_shift --db $(FINAL_DB) --chains $(CHAIN_FILE) --build $(CHECK_DIR)/scan_shift

slvt-share:
	@CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_slvt_share.tcl | grep -E '^(PASS|FAIL|note|Error)'; \
	exit $${PIPESTATUS[0]}

chain-balance:
	@CHECK_DB=$(FINAL_DB) CHECK_CHAIN_FILE=$(CHAIN_FILE) $(CHECK_OPENROAD) scripts/check_chain_balance.tcl | \
	  grep -E '^(PASS|FAIL|note|Error)'; \
	exit $${PIPESTATUS[0]}

start-utilisation:
	@CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) $(CHECK_OPENROAD) scripts/check_start_utilisation.tcl | grep -E '^(PASS|FAIL|note|Error)'; \
	exit $${PIPESTATUS[0]}

hold-buffers:
	@CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl | grep -E '^(PASS|FAIL|note|Error|  )'; \
	exit $${PIPESTATUS[0]}

clock-tree: | $(LIB_DIR)/done
	@CHECK_DB=$(FINAL_DB) CHECK_DIR=$(CHECK_DIR) LIB_DIR=$(LIB_DIR) FLOW_HOME=$(FLOW_HOME) SPEF_DIR=$(SPEF_DIR) \
	  CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" scripts/clock_tree

# each damaged copy must fail its check
own-checks-faults:
	@BUILD_DIR=$(BUILD_DIR) CHECK_DIR=$(CHECK_DIR) FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  CHAIN_FILE=$(CHAIN_FILE) MAKE_COMMAND="$(MAKE) -f $(TOP_MAKEFILE)" tests/cases/own_faults.sh; \
	status=$$?; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) reset-xcheck-fault || status=1; \
	exit $$status
