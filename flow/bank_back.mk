BANK_DIR = $(BUILD_DIR)/rob_bank
BANK_CPUS ?= 0-7
BANK_THREADS ?= 8
BANK_VIEWS_FINAL = $(BANK_DIR)/views_final
# each full sign-off of a level is recorded in runs/signoff.csv; SIGNOFF_RECORD=
# on the command line leaves the record out
SIGNOFF_RECORD ?= --record

# one openroad session on the bank, pinned to its cores
bank_stage = mkdir -p $(BANK_DIR)/$(2) && \
  taskset -c $(BANK_CPUS) $(call orfs,rob_bank) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl \
    RUN_LOG_NAME_STEM=$(1) NUM_CORES=$(BANK_THREADS) $(3) && \
  cp $(BANK_DIR)/orfs/logs/asap7/rob_bank/base/$(1).log $(BANK_DIR)/$(2)/$(1)$(4).log

BANK_COMMON = $(FLOW_DIR)/scripts/bank_corners.tcl $(FLOW_DIR)/scripts/bank_reports.tcl \
  $(PROJECT_DIR)/constraints/rob_bank_func.sdc

.PHONY: bank-cts bank-grt bank-route bank-eco bank-eco-timing bank-final bank-views bank-signoff

bank-cts: $(BANK_DIR)/cts/4_cts.odb
bank-grt: $(BANK_DIR)/route/5_1_grt.odb
bank-route: $(BANK_DIR)/route/5_2_route.odb
bank-eco: $(BANK_DIR)/route/5_3_eco.odb
bank-eco-timing: $(BANK_DIR)/eco/timing_extracted.txt
bank-final: $(BANK_DIR)/final/6_final.gds
bank-views: $(BANK_VIEWS_FINAL)/rob_bank_ff.lib

# clock tree and timing repair
$(BANK_DIR)/cts/4_cts.odb: $(call content,$(BANK_DIR)/place/3_place.odb \
  $(FLOW_DIR)/scripts/bank_cts.tcl $(BANK_COMMON))
	$(call bank_stage,bank_cts,cts)

# global routing, repair and fill; detailed routing
$(BANK_DIR)/route/5_1_grt.odb: $(call content,$(BANK_DIR)/cts/4_cts.odb \
  $(FLOW_DIR)/scripts/bank_grt.tcl $(BANK_COMMON))
	$(call bank_stage,bank_grt,route)

$(BANK_DIR)/route/5_2_route.odb: $(call content,$(BANK_DIR)/route/5_1_grt.odb \
  $(FLOW_DIR)/scripts/bank_route.tcl)
	$(call bank_stage,bank_route,route)

# threshold swaps on the routed bank for the last setup misses, then buffers
# and a partial route for any hold or electrical miss left
$(BANK_DIR)/route/5_2_route.spef: $(call content,$(BANK_DIR)/route/5_2_route.odb \
  $(FLOW_DIR)/scripts/bank_extract.tcl)
	$(call bank_stage,bank_extract,eco)

$(BANK_DIR)/route/5_3_eco.odb: $(call content,$(BANK_DIR)/route/5_2_route.spef \
  $(FLOW_DIR)/scripts/bank_eco.tcl $(FLOW_DIR)/scripts/vt_swap.tcl $(FLOW_DIR)/scripts/eco_route.tcl \
  $(BANK_COMMON))
	$(call bank_stage,bank_eco,eco)

# the ECO's database on its own extraction, at both corners and in both modes
$(BANK_DIR)/eco/timing_extracted.txt: $(call content,$(BANK_DIR)/route/5_3_eco.odb \
  $(FLOW_DIR)/scripts/bank_eco_timing.tcl $(BANK_COMMON))
	$(call bank_stage,bank_eco_timing,eco)

# final database, parasitics and GDS
# The fake macros have no layout, so GDS_ALLOW_EMPTY lets the merge leave them
# empty. The KLayout technology is written against the final folder, because
# its LEF paths count from the DEF's folder.
$(BANK_DIR)/final/6_final.odb: $(call content,$(BANK_DIR)/route/5_3_eco.odb $(BANK_DIR)/eco/timing_extracted.txt \
  $(FLOW_DIR)/scripts/bank_final.tcl $(BANK_COMMON))
	$(call bank_stage,bank_final,final)

$(BANK_DIR)/final/6_final.gds: $(call content,$(BANK_DIR)/final/6_final.odb)
	taskset -c $(BANK_CPUS) $(call orfs,rob_bank) do-gds RESULTS_DIR=$(BANK_DIR)/final \
	  LOG_DIR=$(BANK_DIR)/final OBJECTS_DIR=$(BANK_DIR)/final/objects

# hand-off views, one session for each corner
$(BANK_VIEWS_FINAL)/rob_bank_ff.lib: $(call content,$(BANK_DIR)/final/6_final.odb \
  $(FLOW_DIR)/scripts/bank_views.tcl $(PROJECT_DIR)/constraints/rob_bank_func.sdc)
	$(call bank_stage,bank_views,views_final,VIEW_CORNER=SS,_ss)
	$(call bank_stage,bank_views,views_final,VIEW_CORNER=TT,_tt)
	$(call bank_stage,bank_views,views_final,VIEW_CORNER=FF,_ff)

bank-signoff: $(BANK_DIR)/final/6_final.gds $(BANK_VIEWS_FINAL)/rob_bank_ff.lib
	taskset -c $(BANK_CPUS) signoff run signoff/rob_bank.toml $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/rob_bank

# layout picture of the routed bank
.PHONY: bank-final-image
bank-final-image: $(BANK_DIR)/final/6_final.odb
	LEVEL_DIR=$(BANK_DIR) DESIGN_NAME=rob_bank IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  taskset -c $(BANK_CPUS) openroad -exit -no_init -no_splash -threads 1 $(FLOW_DIR)/scripts/image.tcl
