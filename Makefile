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
KIT_LIBS := $(foreach corner,SS FF,$(foreach flavour,LVT RVT SLVT, \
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
.PHONY: cts global-route route final eco views signoff

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.gds
eco: $(BUILD_DIR)/7_eco.gds
views: $(VIEW_DIR)/done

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
	@scripts/stamp.sh $@ "$(SDC_FILE)" $(BUILD_DIR)/6_final.odb flow/rre/eco.tcl flow/rre/eco_route.tcl scripts/eco_route.sh scripts/stream_gds.sh $(FLOW_SCRIPTS) $(SDC_FILES)

$(STAMP_DIR)/views: $(BUILD_DIR)/7_eco.odb FORCE
	@scripts/stamp.sh $@ "$(VIEW_SDC)" $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.gds flow/rre/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES)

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
	$(call run_stage,7_eco_patch,$(OPENROAD) flow/rre/eco.tcl)
	$(call run_stage,7_eco,scripts/eco_route.sh)

$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/7_eco.odb
	$(call run_stage,7_eco_gds,scripts/stream_gds.sh $(BUILD_DIR)/7_eco.def $@)

# hand-off views of the final database in the functional mode, one corner a session so that no
# corner leaks into another
VIEW_SDC := flow/sdc/rre_func.sdc
$(VIEW_DIR)/done: $(STAMP_DIR)/views | $(LIB_DIR)/done
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/7_eco.gds $(VIEW_DIR)/rre.gds
	$(call run_stage,8_views,VIEW_CORNER=none SDC_FILE=$(VIEW_SDC) $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_SS,VIEW_CORNER=SS SDC_FILE=$(VIEW_SDC) $(OPENROAD) flow/rre/views.tcl)
	$(call run_stage,8_views_FF,VIEW_CORNER=FF SDC_FILE=$(VIEW_SDC) $(OPENROAD) flow/rre/views.tcl)
	@touch $@

# the whole sign-off run on this build folder, then the project's own checks
signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/7_eco.gds $(VIEW_DIR)/done
	@status=0; \
	signoff run signoff/rre.toml -D build=$(BUILD_DIR) -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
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
