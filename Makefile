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
.PHONY: cts global-route route final eco views views-timing views-faults signoff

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
# so that no corner's delays reach another's model. The bench runs again for the measured MBIST
# cycles, because the views are built before sign-off.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func mbist shift
VIEW_SCRIPTS := flow/rre/views.tcl scripts/calibrate_timing_model.py scripts/liberty_text.py \
  scripts/pin_order.tcl scripts/scan_description.tcl scripts/mbist_description.py scripts/check_views.py
VIEW_BENCH_FILES := design.json doc/interface.rst $(RTL_FILES) $(wildcard tb/*.sv sim/macros/*.v)
VIEW_BENCH_OUT ?= build/signoff/rre_views_bench
VIEW_CALIBRATE := python3 scripts/calibrate_timing_model.py --sdc flow/sdc/ports.sdc
VIEW_ENV := VIEW_DB=$(BUILD_DIR)/7_eco.odb CHAIN_FILE=$(REPORT_DIR)/scan_chains.txt

# the target is named here, once VIEW_DIR is set
views: $(VIEW_DIR)/done

$(VIEW_DIR)/done: $(STAMP_DIR)/views | $(LIB_DIR)/done
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/7_eco.gds $(VIEW_DIR)/rre.gds
	cp $(BUILD_DIR)/1_synth.v $(VIEW_DIR)/rre_synth.v
	$(call run_stage,8_views,VIEW_STEP=abstract $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_SS,VIEW_STEP=model VIEW_CORNER=SS $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_TT,VIEW_STEP=model VIEW_CORNER=TT $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_FF,VIEW_STEP=model VIEW_CORNER=FF $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_model_SS,$(VIEW_CALIBRATE) --raw $(VIEW_DIR)/rre_SS_raw.lib \
	  --figures $(VIEW_DIR)/rre_SS_ports.txt --out $(VIEW_DIR)/rre_SS.lib)
	$(call run_stage,8_views_model_TT,$(VIEW_CALIBRATE) --raw $(VIEW_DIR)/rre_TT_raw.lib \
	  --figures $(VIEW_DIR)/rre_TT_ports.txt --out $(VIEW_DIR)/rre_TT.lib)
	$(call run_stage,8_views_model_FF,$(VIEW_CALIBRATE) --raw $(VIEW_DIR)/rre_FF_raw.lib \
	  --figures $(VIEW_DIR)/rre_FF_ports.txt --out $(VIEW_DIR)/rre_FF.lib)
	$(call run_stage,8_views_func,VIEW_STEP=sdc VIEW_MODE=func $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_mbist,VIEW_STEP=sdc VIEW_MODE=mbist $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_shift,VIEW_STEP=sdc VIEW_MODE=shift $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_pins,$(VIEW_ENV) PIN_CSV=$(VIEW_DIR)/rre_pins.csv \
	  PIN_SUMMARY=$(VIEW_DIR)/rre_pins.txt $(OPENROAD) scripts/pin_order.tcl)
	$(call run_stage,8_views_scan,$(VIEW_ENV) SCAN_JSON=$(VIEW_DIR)/rre_scan.json \
	  SCAN_SUMMARY=$(VIEW_DIR)/rre_scan.txt $(OPENROAD) scripts/scan_description.tcl)
	$(call run_stage,8_views_bench,signoff run signoff/rre.toml --only bench -j $(THREADS) --out $(VIEW_BENCH_OUT))
	$(call run_stage,8_views_mbist_description,python3 scripts/mbist_description.py --netlist $(VIEW_DIR)/rre.v \
	  --bench-log "$(VIEW_BENCH_OUT)/bench/run.test=mbist.log" --json $(VIEW_DIR)/rre_mbist.json \
	  --summary $(VIEW_DIR)/rre_mbist.txt)
	$(call run_stage,8_views_check,python3 scripts/check_views.py --views $(VIEW_DIR) --lib-dir $(LIB_DIR))
	@grep -h -E '^(PASS|FAIL)' $(LOG_DIR)/8_views_model_*.log $(LOG_DIR)/8_views_pins.log $(LOG_DIR)/8_views_scan.log \
	  $(LOG_DIR)/8_views_mbist_description.log $(LOG_DIR)/8_views_check.log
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

# The whole sign-off run on this build folder, then the project's own checks. The run records its
# main figures in runs/signoff.csv, which is committed with the run's record, so that the change
# against the run before stands in the history.
signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/7_eco.gds $(VIEW_DIR)/done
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
