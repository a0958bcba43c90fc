# The read-back wait (DR-46) as a functional ECO on the release 1.0 database. The patched sources
# are a copy in ECO_DIR/src, synthesised as the frozen ones are; the patch is found by comparing
# that netlist with the database's, applied in free sites, routed, repaired and routed again.
.PHONY: readback-src readback-synth readback-patch readback readback-views readback-signoff

ECO_DIR ?= build/readback
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_STAMP_DIR := $(ECO_DIR)/stamps
ECO_PATCHES := eco/readback/rtl.patch eco/readback/bench.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv) design.json eco/readback/source.py $(ECO_PATCHES)
ECO_RTL := $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_SIGNOFF_OUT ?= build/signoff/rre_readback
TIMING_JOBS ?= 3
ECO_ENV = BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_REPORT_DIR) LOG_DIR=$(ECO_LOG_DIR) ECO_DIR=$(ECO_DIR) \
  FLOW_CORNERS=SS SDC_FILE=$(SDC_FILE) TIMING_JOBS=$(TIMING_JOBS)

# an ECO stage, with its log and run time
define eco_stage
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_LOG_DIR)/$(1).log 2>&1; then \
	  tail -n 30 $(ECO_LOG_DIR)/$(1).log; \
	  echo "$(1) failed, see $(ECO_LOG_DIR)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "run time $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee -a $(ECO_REPORT_DIR)/$(1).txt
endef

readback-src: $(ECO_DIR)/src/design.json
readback-synth: $(ECO_DIR)/1_synth.v
readback-patch: $(ECO_DIR)/8_patch.json
readback: $(ECO_DIR)/9_readback.gds

$(ECO_STAMP_DIR)/src: FORCE
	@scripts/stamp.sh $@ "$(ECO_PATCHES)" $(ECO_SOURCES)

$(ECO_DIR)/src/design.json: $(ECO_STAMP_DIR)/src
	python3 eco/readback/source.py --out $(ECO_DIR)/src $(ECO_PATCHES)

$(ECO_STAMP_DIR)/synth: $(ECO_DIR)/src/design.json FORCE
	@scripts/stamp.sh $@ "$(CLOCK_PERIOD_PS)" flow/synth.tcl $(ECO_RTL)

$(ECO_DIR)/1_synth.v: $(ECO_STAMP_DIR)/synth | $(LIB_DIR)/done
	$(call eco_stage,1_synth,env BUILD_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_REPORT_DIR) RTL_FILES="$(ECO_RTL)" \
	  yosys -c flow/synth.tcl)

# the changed cones, found on the released netlist and proved by SAT
$(ECO_STAMP_DIR)/patch: $(ECO_DIR)/1_synth.v $(BUILD_DIR)/7_eco.v FORCE
	@scripts/stamp.sh $@ "" $(ECO_DIR)/1_synth.v $(BUILD_DIR)/7_eco.v eco/readback/functional_patch.py

$(ECO_DIR)/8_patch.json: $(ECO_STAMP_DIR)/patch | $(LIB_DIR)/done
	$(call eco_stage,8_patch_find,python3 eco/readback/functional_patch.py --old $(BUILD_DIR)/7_eco.v \
	  --new $(ECO_DIR)/1_synth.v --liberty $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_*.lib) \
	  --hold scan_en=0 test_mode=0 --inserted 'scan_out*' --work $(ECO_DIR)/patch_work \
	  --out $@ --summary $(ECO_REPORT_DIR)/8_patch_cells_found.txt)
	@head -n 6 $(ECO_REPORT_DIR)/8_patch_cells_found.txt

ECO_PATCH_SCRIPTS := eco/readback/apply.tcl eco/readback/place.tcl eco/readback/chains.tcl
ECO_ROUTE_SCRIPTS := eco/readback/route.tcl eco/readback/route.sh
ECO_REPAIR_SCRIPTS := eco/readback/repair.tcl eco/readback/place.tcl eco/readback/session.tcl eco/readback/report.tcl

# patch, route, repair and route again, each step on the database of the one before
$(ECO_STAMP_DIR)/apply: $(ECO_DIR)/8_patch.json $(BUILD_DIR)/7_eco.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(ECO_DIR)/8_patch.json $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/reports/scan_chains.txt \
	  $(ECO_PATCH_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES)

$(ECO_DIR)/8_patch.odb: $(ECO_STAMP_DIR)/apply | $(LIB_DIR)/done
	$(call eco_stage,8_patch,env $(ECO_ENV) ECO_START_DB=$(BUILD_DIR)/7_eco.odb \
	  ECO_CHAIN_FILE=$(BUILD_DIR)/reports/scan_chains.txt $(OPENROAD) eco/readback/apply.tcl)
	@cat $(ECO_REPORT_DIR)/8_patch.txt

$(ECO_STAMP_DIR)/patch-route: $(ECO_DIR)/8_patch.odb FORCE
	@scripts/stamp.sh $@ "" $(ECO_DIR)/8_patch.odb $(ECO_REPORT_DIR)/8_patch_nets.txt $(ECO_ROUTE_SCRIPTS) $(FLOW_SCRIPTS)

$(ECO_DIR)/8_patch_routed.odb: $(ECO_STAMP_DIR)/patch-route | $(LIB_DIR)/done
	$(call eco_stage,8_patch_route,env $(ECO_ENV) eco/readback/route.sh 8_patch)

$(ECO_STAMP_DIR)/repair: $(ECO_DIR)/8_patch_routed.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILES)" $(ECO_DIR)/8_patch_routed.odb $(ECO_DIR)/8_patch_routed.spef \
	  $(ECO_REPORT_DIR)/8_patch_cells.txt $(ECO_REPAIR_SCRIPTS) $(ECO_ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES)

$(ECO_DIR)/9_readback.odb: $(ECO_STAMP_DIR)/repair | $(LIB_DIR)/done
	$(call eco_stage,9_repair,env $(ECO_ENV) $(OPENROAD) eco/readback/repair.tcl)
	$(call eco_stage,9_repair_route,env $(ECO_ENV) ECO_ROUTED_BEFORE=8_patch_routed eco/readback/route.sh 9_repair)
	cp $(ECO_DIR)/9_repair_routed.odb $(ECO_DIR)/9_readback.odb
	cp $(ECO_DIR)/9_repair_routed.def $(ECO_DIR)/9_readback.def
	cp $(ECO_DIR)/9_repair_routed.v $(ECO_DIR)/9_readback.v
	cp $(ECO_DIR)/9_repair_routed.spef $(ECO_DIR)/9_readback.spef
	$(call eco_stage,9_readback_report,env $(ECO_ENV) TIMING_DB=$(ECO_DIR)/9_readback.odb \
	  TIMING_SPEF=$(ECO_DIR)/9_readback.spef TIMING_OUT=$(ECO_DIR)/timing_9_readback $(OPENROAD) eco/readback/report.tcl)
	@tail -n 12 $(ECO_DIR)/timing_9_readback/table.txt

$(ECO_DIR)/9_readback.gds: $(ECO_DIR)/9_readback.odb
	$(call eco_stage,9_readback_gds,scripts/stream_gds.sh $(ECO_DIR)/9_readback.def $@)
	$(call eco_stage,9_readback_picture,python3 scripts/layout_picture.py $(ECO_DIR)/9_readback.def \
	  $(ECO_REPORT_DIR)/9_readback.png 800 wires)

# hand-off views of the ECO database, as those of the release
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_BENCH_OUT ?= build/signoff/rre_readback_views_bench

$(ECO_STAMP_DIR)/views: $(ECO_DIR)/9_readback.gds FORCE
	@scripts/stamp.sh $@ "$(VIEW_CORNERS) $(VIEW_MODES)" $(ECO_DIR)/9_readback.odb $(ECO_DIR)/9_readback.gds \
	  $(ECO_DIR)/1_synth.v $(ECO_REPORT_DIR)/scan_chains.txt $(VIEW_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES) \
	  $(ECO_DIR)/src/design.json $(wildcard $(ECO_DIR)/src/rtl/*.sv $(ECO_DIR)/src/tb/*.sv) doc/interface.rst

readback-views: $(ECO_VIEW_DIR)/done

$(ECO_VIEW_DIR)/done: $(ECO_STAMP_DIR)/views | $(LIB_DIR)/done
	$(call build_views,$(ECO_DIR),$(ECO_DIR)/9_readback,$(ECO_DIR)/1_synth.v,$(ECO_REPORT_DIR)/scan_chains.txt,signoff/rre_readback.toml,$(ECO_VIEW_BENCH_OUT),$(ECO_LOG_DIR),$(ECO_REPORT_DIR))
	@touch $@

# The ECO's sign-off run, its own checks on the ECO database and the patched sources, its views
# against sign-off's port figures, and the flow's timing sessions against sign-off's slacks
ECO_CHECKS := FINAL_DB=$(ECO_DIR)/9_readback.odb CHAIN_FILE=$(ECO_REPORT_DIR)/scan_chains.txt \
  SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CHECK_DIR=$(ECO_DIR)/checks
readback-signoff: $(ECO_DIR)/9_readback.gds $(ECO_VIEW_DIR)/done
	@status=0; \
	signoff run signoff/rre_readback.toml -D build=$(BUILD_DIR) -D eco=$(ECO_DIR) -j $(THREADS) \
	  --out $(ECO_SIGNOFF_OUT) --record || status=1; \
	DESIGN_JSON=$(ECO_DIR)/src/design.json $(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory readback-views-timing || status=1; \
	$(MAKE) --no-print-directory readback-timing-compare || status=1; \
	exit $$status

.PHONY: readback-views-timing readback-timing-compare readback-checks-faults
readback-views-timing: $(ECO_VIEW_DIR)/done | $(LIB_DIR)/done
	python3 scripts/compare_timing_model.py --views $(ECO_VIEW_DIR) --signoff $(ECO_SIGNOFF_OUT) \
	  --db $(ECO_DIR)/9_readback.odb --lib-dir $(LIB_DIR) --work $(ECO_VIEW_DIR)/timing \
	  --report $(ECO_VIEW_DIR)/rre_timing_model.txt --tolerance-ps $(VIEW_TOLERANCE_PS) --threads $(THREADS)

# the ECO's timing sessions, every mode and corner, against the ECO's sign-off run
readback-timing-compare: | $(LIB_DIR)/done
	TIMING_DB=$(ECO_DIR)/9_readback.odb TIMING_SPEF=$(ECO_DIR)/9_readback.spef \
	  TIMING_SIGNOFF=$(ECO_SIGNOFF_OUT)/report.json TIMING_OUT=$(ECO_DIR)/timing_signoff TIMING_JOBS=$(TIMING_JOBS) \
	  $(OPENROAD) eco/readback/report.tcl

# each damaged input must fail its check, on the ECO database
readback-checks-faults:
	@DESIGN_JSON=$(ECO_DIR)/src/design.json $(MAKE) --no-print-directory own-checks-faults $(ECO_CHECKS) \
	  CHECK_DIR=$(ECO_DIR)/check_faults
	@$(MAKE) --no-print-directory views-faults VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SIGNOFF=$(ECO_SIGNOFF_OUT)
	@THREADS=$(THREADS) tests/cases/readback_fault.sh
	@BUILD_DIR=$(ECO_DIR) LIB_DIR=$(LIB_DIR) TIMING_DB=$(ECO_DIR)/9_readback.odb TIMING_SPEF=$(ECO_DIR)/9_readback.spef \
	  tests/cases/timing_compare_faults.sh
