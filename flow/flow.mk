FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 4

RTL_SOURCES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)

# content stamps
# A stage starts again when the content of one of its inputs changed, not its
# date. Each input named in $(call content,...) has a stamp under
# build/stamps that holds its MD5 sum; the stamp is checked on every run and
# rewritten only when the sum changed. A stamp missing for a file that exists
# is written when the makefile is read and takes its file's date, so that a
# build folder from before the stamps is judged by dates once.
STAMP_DIR = $(BUILD_DIR)/stamps
content = $(foreach file,$(abspath $(1)),$(call stamp_of,$(file)))
stamp_of = $(if $(wildcard $(STAMP_DIR)$(1).md5),,$(if $(wildcard $(1)),$(shell \
  mkdir -p $(dir $(STAMP_DIR)$(1)) && md5sum < $(1) > $(STAMP_DIR)$(1).md5 && \
  touch -r $(1) $(STAMP_DIR)$(1).md5)))$(STAMP_DIR)$(1).md5
.PHONY: FORCE
FORCE:
.PRECIOUS: $(STAMP_DIR)/%.md5
$(STAMP_DIR)/%.md5: /% FORCE
	@mkdir -p $(@D) && md5sum < $< > $@.new && \
	if [ ! -f $@ ]; then mv $@.new $@ && touch -r $< $@; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
# The later stages read the netlist's content stamp, so that an RTL edit that
# leaves the netlist as it was does not start them again.
define synth_rule
$(BUILD_DIR)/$(1)/synth/1_synth.v: $(call content,$(FLOW_DIR)/$(1)/config.mk \
  $(PROJECT_DIR)/constraints/$(1)_func.sdc $(RTL_SOURCES))
	$$(call orfs,$(1)) synth
	mkdir -p $$(dir $$@)
	cp $(BUILD_DIR)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $$(dir $$@)
	cp $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
endef
$(foreach level,rob_bank rob_top,$(eval $(call synth_rule,$(level))))

# bank floorplan, scan, power grid and placement
$(BUILD_DIR)/rob_bank/floorplan/2_1_floorplan.odb: $(call content,$(BUILD_DIR)/rob_bank/synth/1_synth.v \
  $(FLOW_DIR)/scripts/bank_floorplan.tcl)
	$(call stage,rob_bank,bank_floorplan,floorplan)

$(BUILD_DIR)/rob_bank/scan/2_2_scan.odb: $(call content,$(BUILD_DIR)/rob_bank/floorplan/2_1_floorplan.odb \
  $(FLOW_DIR)/scripts/scan.tcl)
	$(call stage,rob_bank,scan,scan)

$(BUILD_DIR)/rob_bank/pdn/2_3_pdn.odb: $(call content,$(BUILD_DIR)/rob_bank/scan/2_2_scan.odb \
  $(FLOW_DIR)/scripts/bank_pdn.tcl)
	$(call stage,rob_bank,bank_pdn,pdn)

$(BUILD_DIR)/rob_bank/place/3_place.odb: $(call content,$(BUILD_DIR)/rob_bank/pdn/2_3_pdn.odb \
  $(FLOW_DIR)/scripts/place.tcl)
	$(call stage,rob_bank,place,place)

# floorplan and scan targets on the placed bank
bank-check: $(BUILD_DIR)/rob_bank/place/3_place.odb
	FLOORPLAN_ODB=$< FLOW_CONFIG=$(FLOW_DIR)/rob_bank/config.mk \
	  openroad -exit -no_init -no_splash -threads 1 $(PROJECT_DIR)/scripts/check_floorplan.tcl

# layout picture, drawn without a display
bank-image: $(BUILD_DIR)/rob_bank/place/3_place.odb
	LEVEL_DIR=$(BUILD_DIR)/rob_bank DESIGN_NAME=rob_bank QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_DIR)/scripts/image.tcl
