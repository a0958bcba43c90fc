SHELL := /bin/bash

THREADS ?= 4
CLOCK_PERIOD_PS ?= 1176
BUILD_DIR ?= build/rre
REPORT_DIR := $(BUILD_DIR)/reports
LIB_DIR := $(BUILD_DIR)/lib
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps
RTL_FILES ?= rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= flow/sdc/rre.sdc
FLOW_HOME ?= /opt/orfs/flow

export THREADS CLOCK_PERIOD_PS BUILD_DIR REPORT_DIR LOG_DIR LIB_DIR RTL_FILES SDC_FILE FLOW_HOME

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach flavour,LVT RVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(corner)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib)) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,$(KIT_LIB_DIR)/$(macro).lib)

FLOW_SCRIPTS := flow/rre/setup.tcl $(wildcard flow/lib/*.tcl)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# run a stage, keep its log and add the run time to its report
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  tail -n 30 $(LOG_DIR)/$(1).log; \
	  echo "$(1) failed, see $(LOG_DIR)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "run time $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee -a $(REPORT_DIR)/$(1).txt
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-fault clean-flow FORCE
.PHONY: cts global-route route final eco views views-timing views-faults signoff release-signoff

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.gds
eco: $(BUILD_DIR)/7_eco.gds

# run-time copy of the kit's libraries, unpacked for abc
$(LIB_DIR)/done: $(KIT_LIBS)
	@mkdir -p $(LIB_DIR)
	@for lib in $(KIT_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(LIB_DIR)/$$name; else cp $$lib $(LIB_DIR)/$$name; fi; \
	done
	@touch $@

# stages are redone when the content of their inputs changes
$(STAMP_DIR)/synth: FORCE
	@scripts/stamp.sh $@ "$(CLOCK_PERIOD_PS) $(RTL_FILES)" flow/synth.tcl $(RTL_FILES)

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/1_synth.v flow/rre/floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FILE)

$(STAMP_DIR)/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/2_floorplan.odb flow/rre/place.tcl $(FLOW_SCRIPTS) $(SDC_FILE)

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth | $(LIB_DIR)/done
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@head -n 3 $(REPORT_DIR)/1_synth.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan | $(LIB_DIR)/done
	$(call run_stage,2_floorplan,$(OPENROAD) flow/rre/floorplan.tcl)

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place | $(LIB_DIR)/done
	$(call run_stage,3_place,$(OPENROAD) flow/rre/place.tcl)

# back end, each stage from the database of the one before
SDC_FILES := $(sort $(wildcard flow/sdc/*.sdc))
VIEW_DIR := $(BUILD_DIR)/views
SIGNOFF_OUT ?= build/signoff/rre

$(STAMP_DIR)/cts: $(BUILD_DIR)/3_place.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/scan_chains.txt flow/rre/cts.tcl $(FLOW_SCRIPTS) $(SDC_FILES)

$(STAMP_DIR)/global-route: $(BUILD_DIR)/4_cts.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/4_cts.odb flow/rre/global_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES)

$(STAMP_DIR)/route: $(BUILD_DIR)/5_1_grt.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/5_1_grt.odb flow/rre/route.tcl $(FLOW_SCRIPTS) $(SDC_FILES)

$(STAMP_DIR)/final: $(BUILD_DIR)/5_route.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/5_route.odb flow/rre/final.tcl scripts/stream_gds.sh scripts/layout_picture.py $(FLOW_SCRIPTS) $(SDC_FILES)

$(STAMP_DIR)/eco: $(BUILD_DIR)/6_final.odb FORCE
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.def flow/rre/eco_setup.tcl flow/rre/eco.tcl flow/rre/eco_route.tcl scripts/eco_route.sh scripts/kept_wires.py scripts/stream_gds.sh $(FLOW_SCRIPTS) $(SDC_FILES)

$(STAMP_DIR)/views: $(BUILD_DIR)/7_eco.odb FORCE
	@scripts/stamp.sh $@ "$(VIEW_CORNERS) $(VIEW_MODES)" $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/1_synth.v \
	  $(BUILD_DIR)/reports/scan_chains.txt $(VIEW_SCRIPTS) $(FLOW_SCRIPTS) $(SDC_FILES) $(VIEW_BENCH_FILES)

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts | $(LIB_DIR)/done
	$(call run_stage,4_cts,$(OPENROAD) flow/rre/cts.tcl)

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/global-route | $(LIB_DIR)/done
	$(call run_stage,5_1_grt,$(OPENROAD) flow/rre/global_route.tcl)

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route | $(LIB_DIR)/done
	$(call run_stage,5_2_route,$(OPENROAD) flow/rre/route.tcl)

# the database and DEF, then the GDS streamed from the DEF and a picture
$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final | $(LIB_DIR)/done
	$(call run_stage,6_final,$(OPENROAD) flow/rre/final.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call run_stage,6_final_gds,scripts/stream_gds.sh $(BUILD_DIR)/6_final.def $@)
	$(call run_stage,6_final_picture,python3 scripts/layout_picture.py $(BUILD_DIR)/6_final.def $(REPORT_DIR)/6_final.png 800 wires)

$(BUILD_DIR)/7_eco.odb: $(STAMP_DIR)/eco | $(LIB_DIR)/done
	$(call run_stage,7_eco_setup,$(OPENROAD) flow/rre/eco_setup.tcl)
	$(call run_stage,7_eco_patch,$(OPENROAD) flow/rre/eco.tcl)
	$(call run_stage,7_eco,scripts/eco_route.sh)

$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/7_eco.odb
	$(call run_stage,7_eco_gds,scripts/stream_gds.sh $(BUILD_DIR)/7_eco.def $@)

# Hand-off views of the final database. Each timing model is written in a session of one corner,
# so that no corner's delays reach another's model, and comes as a late and an early library of
# the same cell. The bench runs again for the measured MBIST cycles, because the views are built
# before sign-off.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func mbist shift
VIEW_SCRIPTS := flow/rre/views.tcl scripts/calibrate_timing_model.py scripts/liberty_text.py \
  scripts/pin_order.tcl scripts/scan_description.tcl scripts/mbist_description.py scripts/check_views.py
VIEW_BENCH_FILES := design.json doc/interface.rst $(RTL_FILES) $(wildcard tb/*.sv sim/macros/*.v)
VIEW_BENCH_OUT ?= build/signoff/rre_views_bench
VIEW_CALIBRATE := python3 scripts/calibrate_timing_model.py --sdc flow/sdc/ports.sdc
# a view step with its log, in the log and report folders given
define view_stage
	@mkdir -p $(1) $(2)
	@start=$$(date +%s); \
	if ! $(4) > $(1)/$(3).log 2>&1; then \
	  tail -n 30 $(1)/$(3).log; \
	  echo "$(3) failed, see $(1)/$(3).log"; \
	  exit 1; \
	fi; \
	echo "$(3): run time $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee -a $(2)/$(3).txt
endef

# The views of one database: 1 the build folder, whose views/ they fill, 2 the database without
# .odb (its .gds beside it), 3 the synthesis netlist, 4 the chain report, 5 the sign-off configuration
# whose bench gives the MBIST cycles, 6 that bench's output folder, 7 and 8 the log and report
# folders. The three corners' models are written side by side, each in a session of its own.
define build_views
	@rm -rf $(1)/views
	@mkdir -p $(1)/views
	cp $(2).gds $(1)/views/rre.gds
	cp $(3) $(1)/views/rre_synth.v
	$(call view_stage,$(7),$(8),8_views,BUILD_DIR=$(1) VIEW_DB=$(2).odb VIEW_STEP=abstract $(OPENROAD) flow/rre/views.tcl)
	@status=0; pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  ( BUILD_DIR=$(1) VIEW_DB=$(2).odb VIEW_STEP=model VIEW_CORNER=$$corner $(OPENROAD) flow/rre/views.tcl \
	    > $(7)/8_views_$$corner.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "a timing model session failed, see $(7)/8_views_*.log"; exit 1; fi
	$(foreach corner,$(VIEW_CORNERS),$(call view_stage,$(7),$(8),8_views_model_$(corner),$(VIEW_CALIBRATE) \
	  --raw $(1)/views/rre_$(corner)_raw.lib --figures $(1)/views/rre_$(corner)_ports.txt \
	  --out $(1)/views/rre_$(corner).lib --early-out $(1)/views/rre_$(corner)_early.lib)
	)
	$(foreach mode,$(VIEW_MODES),$(call view_stage,$(7),$(8),8_views_$(mode),BUILD_DIR=$(1) VIEW_DB=$(2).odb \
	  VIEW_STEP=sdc VIEW_MODE=$(mode) $(OPENROAD) flow/rre/views.tcl)
	)
	$(call view_stage,$(7),$(8),8_views_pins,VIEW_DB=$(2).odb CHAIN_FILE=$(4) PIN_CSV=$(1)/views/rre_pins.csv \
	  PIN_SUMMARY=$(1)/views/rre_pins.txt $(OPENROAD) scripts/pin_order.tcl)
	$(call view_stage,$(7),$(8),8_views_scan,VIEW_DB=$(2).odb CHAIN_FILE=$(4) SCAN_JSON=$(1)/views/rre_scan.json \
	  SCAN_SUMMARY=$(1)/views/rre_scan.txt $(OPENROAD) scripts/scan_description.tcl)
	$(call view_stage,$(7),$(8),8_views_bench,signoff run $(5) --only bench -j $(THREADS) --out $(6))
	$(call view_stage,$(7),$(8),8_views_mbist_description,python3 scripts/mbist_description.py \
	  --netlist $(1)/views/rre.v --bench-log "$(6)/bench/run.test=mbist.log" --json $(1)/views/rre_mbist.json \
	  --summary $(1)/views/rre_mbist.txt)
	$(call view_stage,$(7),$(8),8_views_check,python3 scripts/check_views.py --views $(1)/views --lib-dir $(LIB_DIR))
	@grep -h -E '^(PASS|FAIL)' $(7)/8_views_model_*.log $(7)/8_views_pins.log $(7)/8_views_scan.log \
	  $(7)/8_views_mbist_description.log $(7)/8_views_check.log
endef

# the target is named here, once VIEW_DIR is set
views: $(VIEW_DIR)/done

$(VIEW_DIR)/done: $(STAMP_DIR)/views | $(LIB_DIR)/done
	$(call build_views,$(BUILD_DIR),$(BUILD_DIR)/7_eco,$(BUILD_DIR)/1_synth.v,$(REPORT_DIR)/scan_chains.txt,signoff/rre.toml,$(VIEW_BENCH_OUT),$(LOG_DIR),$(REPORT_DIR))
	@touch $@

# the timing models against sign-off's port figures of the same database, after make signoff
VIEW_SIGNOFF ?= $(SIGNOFF_OUT)
VIEW_TOLERANCE_PS ?= 10
views-timing: $(VIEW_DIR)/done | $(LIB_DIR)/done
	python3 scripts/compare_timing_model.py --views $(VIEW_DIR) --signoff $(VIEW_SIGNOFF) \
	  --db $(BUILD_DIR)/7_eco.odb --lib-dir $(LIB_DIR) --work $(VIEW_DIR)/timing \
	  --report $(VIEW_DIR)/rre_timing_model.txt --tolerance-ps $(VIEW_TOLERANCE_PS) --threads $(THREADS)

# each damaged view or input must fail its check
views-faults: $(VIEW_DIR)/done
	@BUILD_DIR=$(BUILD_DIR) LIB_DIR=$(LIB_DIR) VIEW_DIR=$(VIEW_DIR) VIEW_SIGNOFF=$(VIEW_SIGNOFF) \
	  VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) tests/cases/views_faults.sh

# Sign-off: the whole sign-off run on the final database, its figures recorded in runs/signoff.csv
# (committed with the run's record), the own checks and the timing models against sign-off.
signoff: release-signoff

release-signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/7_eco.gds $(VIEW_DIR)/done
	@status=0; \
	signoff run signoff/rre.toml -D build=$(BUILD_DIR) -j $(THREADS) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-timing || status=1; \
	exit $$status

# floorplan and scan rules on the placed database
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# each damaged copy must fail the same check
check-floorplan-fault: $(BUILD_DIR)/3_place.odb
	@tests/cases/floorplan_faults.sh

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

include scripts/checks.mk
include scripts/ci.mk
include model/model.mk
-include scripts/own.mk
