FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 4

RTL_SOURCES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)

# ORFS for synthesis, and its environment (libraries, LEFs, settings) for the own stages
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  NUM_CORES=$(THREADS) \
  LEVEL_DIR=$(BUILD_DIR)/$(1) \
  PROJECT_DIR=$(PROJECT_DIR) \
  FLOW_SCRIPTS=$(FLOW_DIR)/scripts
stage = mkdir -p $(BUILD_DIR)/$(1)/$(3) && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(2) && \
  cp $(BUILD_DIR)/$(1)/orfs/logs/asap7/$(1)/base/$(2).log $(BUILD_DIR)/$(1)/$(3)/$(2).log

.PHONY: bank bank-synth bank-floorplan bank-scan bank-pdn bank-place bank-check bank-image
.PHONY: top-synth

bank: bank-place
bank-synth: $(BUILD_DIR)/rob_bank/synth/1_synth.v
bank-floorplan: $(BUILD_DIR)/rob_bank/floorplan/2_1_floorplan.odb
bank-scan: $(BUILD_DIR)/rob_bank/scan/2_2_scan.odb
bank-pdn: $(BUILD_DIR)/rob_bank/pdn/2_3_pdn.odb
bank-place: $(BUILD_DIR)/rob_bank/place/3_place.odb
top-synth: $(BUILD_DIR)/rob_top/synth/1_synth.v

# synthesis at the slow corner
# The netlist is copied only when it changed, so that an edit elsewhere in the
# RTL does not start the later stages again.
$(BUILD_DIR)/%/synth/1_synth.v: $(FLOW_DIR)/%/config.mk $(PROJECT_DIR)/constraints/%_func.sdc $(RTL_SOURCES)
	$(call orfs,$*) synth
	mkdir -p $(dir $@)
	cp $(BUILD_DIR)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(dir $@)
	cmp -s $(BUILD_DIR)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@ || \
	  cp $(BUILD_DIR)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@

# bank floorplan, scan, power grid and placement
$(BUILD_DIR)/rob_bank/floorplan/2_1_floorplan.odb: $(BUILD_DIR)/rob_bank/synth/1_synth.v $(FLOW_DIR)/scripts/bank_floorplan.tcl
	$(call stage,rob_bank,bank_floorplan,floorplan)

$(BUILD_DIR)/rob_bank/scan/2_2_scan.odb: $(BUILD_DIR)/rob_bank/floorplan/2_1_floorplan.odb $(FLOW_DIR)/scripts/scan.tcl
	$(call stage,rob_bank,scan,scan)

$(BUILD_DIR)/rob_bank/pdn/2_3_pdn.odb: $(BUILD_DIR)/rob_bank/scan/2_2_scan.odb $(FLOW_DIR)/scripts/bank_pdn.tcl
	$(call stage,rob_bank,bank_pdn,pdn)

$(BUILD_DIR)/rob_bank/place/3_place.odb: $(BUILD_DIR)/rob_bank/pdn/2_3_pdn.odb $(FLOW_DIR)/scripts/place.tcl
	$(call stage,rob_bank,place,place)

# floorplan and scan targets on the placed bank
bank-check: $(BUILD_DIR)/rob_bank/place/3_place.odb
	FLOORPLAN_ODB=$< FLOW_CONFIG=$(FLOW_DIR)/rob_bank/config.mk \
	  openroad -exit -no_init -no_splash -threads 1 $(PROJECT_DIR)/scripts/check_floorplan.tcl

# layout picture, drawn without a display
bank-image: $(BUILD_DIR)/rob_bank/place/3_place.odb
	LEVEL_DIR=$(BUILD_DIR)/rob_bank DESIGN_NAME=rob_bank QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_DIR)/scripts/image.tcl
