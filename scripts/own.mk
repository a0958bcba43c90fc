.PHONY: own-checks own-checks-faults scan-shift slvt-share chain-balance start-utilisation hold-buffers clock-tree
.PHONY: mbist-results memory-latency scan-capture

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
CHECK_JOBS ?= $(THREADS)
MAP_DIR ?= $(CHECK_DIR)/flop_map
CHECK_NETLIST ?=
CHECK_OPTIONS ?=
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# the targets that the signoff command does not measure, each counted; a failed one does not stop the others
OWN_CHECKS := scan-shift slvt-share chain-balance start-utilisation hold-buffers clock-tree reset-xcheck \
  mbist-results memory-latency scan-capture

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

# memory and scan tests on the netlist written beside the final database, or on CHECK_NETLIST
mbist-results:
	@scripts/mbist_results --db $(FINAL_DB) $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) \
	  --build $(CHECK_DIR)/mbist_results --jobs $(CHECK_JOBS) $(CHECK_OPTIONS)

memory-latency: | $(LIB_DIR)/done
	@scripts/memory_latency --db $(FINAL_DB) $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) --lib $(LIB_DIR) \
	  --map $(MAP_DIR) --build $(CHECK_DIR)/memory_latency $(CHECK_OPTIONS)

scan-capture: | $(LIB_DIR)/done
	@scripts/scan_capture --db $(FINAL_DB) $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) --chains $(CHAIN_FILE) \
	  --lib $(LIB_DIR) --map $(MAP_DIR) --build $(CHECK_DIR)/scan_capture --jobs $(CHECK_JOBS) $(CHECK_OPTIONS)

# each damaged copy must fail its check
own-checks-faults:
	@BUILD_DIR=$(BUILD_DIR) CHECK_DIR=$(CHECK_DIR) FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) \
	  CHAIN_FILE=$(CHAIN_FILE) MAP_DIR=$(MAP_DIR) MAKE_COMMAND="$(MAKE) -f $(TOP_MAKEFILE)" tests/cases/own_faults.sh; \
	status=$$?; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) reset-xcheck-fault || status=1; \
	exit $$status
