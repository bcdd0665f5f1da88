TOP_DIR = $(BUILD_DIR)/rob_top
BANK_VIEWS = $(BUILD_DIR)/rob_bank/views
BANK_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/rob_bank/cts/4_cts.odb) $(BUILD_DIR)/rob_bank/place/3_place.odb)

.PHONY: top top-bank-views top-floorplan top-scan top-pdn top-place top-image

top: top-place
top-floorplan: $(TOP_DIR)/floorplan/2_1_floorplan.odb
top-scan: $(TOP_DIR)/scan/2_2_scan.odb
top-pdn: $(TOP_DIR)/pdn/2_3_pdn.odb
top-place: $(TOP_DIR)/place/3_place.odb

# bank abstract and timing models
# The top reads the routed bank's views once the bank has them, and until then
# views written from the bank with its clock tree, or the placed bank, one
# session for each corner. Before the tree the bank's clock pin carries its
# whole clock net (489 fF), which made the top's tree 2.3 ns long. The views
# have no rule back to the bank database, so that the top never starts a bank
# build. top-bank-views takes them again from the bank as it stands, and a
# file is copied only when its content changed, so that an unchanged view
# starts no top stage again.
write_bank_view = $(call orfs,rob_bank) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_bank_views.tcl \
    RUN_LOG_NAME_STEM=top_bank_views_$(1) VIEW_CORNER=$(1) BANK_ODB=$(BANK_ODB) BANK_VIEWS=$(BANK_VIEWS) && \
  cp $(BUILD_DIR)/rob_bank/orfs/logs/asap7/rob_bank/base/top_bank_views_$(1).log $(BANK_VIEWS)/
FINAL_VIEWS = rob_bank.lef rob_bank_ss.lib rob_bank_tt.lib rob_bank_ff.lib rob_bank.v rob_bank.spef
copy_final_views = for view in $(FINAL_VIEWS); do \
    cmp -s $(BUILD_DIR)/rob_bank/views_final/$$view $(BANK_VIEWS)/$$view || \
      cp $(BUILD_DIR)/rob_bank/views_final/$$view $(BANK_VIEWS)/ || exit 1; \
  done && echo final >$(BANK_VIEWS)/source.txt
write_bank_views = mkdir -p $(BANK_VIEWS) && \
  if [ -f $(BUILD_DIR)/rob_bank/views_final/rob_bank_ff.lib ]; then \
    $(copy_final_views); \
  else \
    test -f $(BANK_ODB) && $(call write_bank_view,SS) && $(call write_bank_view,TT) && $(call write_bank_view,FF) && \
      echo $(BANK_ODB) >$(BANK_VIEWS)/source.txt; \
  fi

top-bank-views:
	$(write_bank_views)

$(BANK_VIEWS)/rob_bank.lef $(BANK_VIEWS)/rob_bank_ss.lib $(BANK_VIEWS)/rob_bank_tt.lib $(BANK_VIEWS)/rob_bank_ff.lib &:
	$(write_bank_views)

# the top netlist is loaded with the bank abstract at the end of synthesis
$(TOP_DIR)/synth/1_synth.v: $(call content,$(BANK_VIEWS)/rob_bank.lef)

# floorplan, scan, power grid and placement of the top
$(TOP_DIR)/floorplan/2_1_floorplan.odb: $(call content,$(TOP_DIR)/synth/1_synth.v \
  $(BANK_VIEWS)/rob_bank_ss.lib $(FLOW_DIR)/scripts/top_floorplan.tcl \
  $(FLOW_DIR)/scripts/top_pins.tcl)
	$(call stage,rob_top,top_floorplan,floorplan)

$(TOP_DIR)/scan/2_2_scan.odb: $(call content,$(TOP_DIR)/floorplan/2_1_floorplan.odb \
  $(FLOW_DIR)/scripts/top_scan.tcl)
	$(call stage,rob_top,top_scan,scan)

$(TOP_DIR)/pdn/2_3_pdn.odb: $(call content,$(TOP_DIR)/scan/2_2_scan.odb \
  $(FLOW_DIR)/scripts/top_pdn.tcl $(FLOW_DIR)/rob_top/config.mk)
	$(call stage,rob_top,top_pdn,pdn)

$(TOP_DIR)/place/3_place.odb: $(call content,$(TOP_DIR)/pdn/2_3_pdn.odb \
  $(FLOW_DIR)/scripts/top_place.tcl $(FLOW_DIR)/scripts/top_restitch.tcl \
  $(FLOW_DIR)/scripts/top_pin_edges.tcl)
	$(call stage,rob_top,top_place,place)

# layout picture, drawn without a display
top-image: $(TOP_DIR)/place/3_place.odb
	LEVEL_DIR=$(TOP_DIR) DESIGN_NAME=rob_top QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 1 $(FLOW_DIR)/scripts/image.tcl
