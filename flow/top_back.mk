TOP_CPUS ?= 8-11
BANK_GDS ?= $(BUILD_DIR)/rob_bank/final/6_final.gds

# one openroad session on the top, pinned to its cores
top_stage = mkdir -p $(TOP_DIR)/$(2) && \
  taskset -c $(TOP_CPUS) $(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl \
    RUN_LOG_NAME_STEM=$(1) $(3) && \
  cp $(TOP_DIR)/orfs/logs/asap7/rob_top/base/$(1).log $(TOP_DIR)/$(2)/$(1).log

# the same, stopped after $(3) minutes (exit status 124)
top_stage_limited = mkdir -p $(TOP_DIR)/$(2) && \
  timeout -k 60 $(3)m taskset -c $(TOP_CPUS) $(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl \
    RUN_LOG_NAME_STEM=$(1) $(4) && \
  cp $(TOP_DIR)/orfs/logs/asap7/rob_top/base/$(1).log $(TOP_DIR)/$(2)/$(1).log

# an ECO stage whose detailed route stopped on DRT-1231 leaves a restart
# database, and the route starts again in a session of its own
top_eco_stage = rm -f $(TOP_DIR)/$(2)/restart.odb $(TOP_DIR)/$(2)/restart_in.odb && \
  { $(call top_stage,$(1),$(2),ECO_RESTART_DB=$(TOP_DIR)/$(2)/restart.odb) || \
  for attempt in 1 2 3; do \
    test -f $(TOP_DIR)/$(2)/restart.odb || exit 1; \
    mv $(TOP_DIR)/$(2)/restart.odb $(TOP_DIR)/$(2)/restart_in.odb; \
    $(call top_stage,eco_route_again,$(2),ECO_RESTART_DB=$(TOP_DIR)/$(2)/restart.odb \
      ECO_INPUT_DB=$(TOP_DIR)/$(2)/restart_in.odb ECO_OUTPUT_DB=$(3) \
      ECO_LIBRARIES=$(FLOW_DIR)/scripts/top_back_corners.tcl ECO_DRC_REPORT=$(TOP_DIR)/$(2)/route_drc.rpt) && exit 0; \
  done; exit 1; }

TOP_COMMON = $(FLOW_DIR)/scripts/top_back_corners.tcl $(FLOW_DIR)/scripts/top_back_reports.tcl \
  $(PROJECT_DIR)/constraints/rob_top_func.sdc $(BANK_VIEWS)/rob_bank_ss.lib $(BANK_VIEWS)/rob_bank_ff.lib

.PHONY: top-cts top-grt top-route top-eco top-swap top-hold top-hold-timing top-final

top-cts: $(TOP_DIR)/cts/4_cts.odb
top-grt: $(TOP_DIR)/route/5_1_grt.odb
top-route: $(TOP_DIR)/route/5_2_route.odb
top-eco: $(TOP_DIR)/route/5_3_eco.odb
top-swap: $(TOP_DIR)/route/5_4_swap.odb
top-hold: $(TOP_DIR)/route/5_5_hold.odb
top-hold-timing: $(TOP_DIR)/hold/timing_extracted.txt
top-final: $(TOP_DIR)/final/6_final.gds

# clock tree and timing repair
$(TOP_DIR)/cts/4_cts.odb: $(call content,$(TOP_DIR)/place/3_place.odb \
  $(FLOW_DIR)/scripts/top_back_cts.tcl $(TOP_COMMON))
	$(call top_stage,top_back_cts,cts)

# global routing, repair, antennas and fill; detailed routing
# The hold repair and the rest of the stage run in a second session, which
# is stopped after GRT_HOLD_MINUTES and then run again without the hold
# repair: the repair can loop without end (record top_grt_8).
GRT_HOLD_MINUTES ?= 90
$(TOP_DIR)/route/5_1_grt.odb: $(call content,$(TOP_DIR)/cts/4_cts.odb \
  $(FLOW_DIR)/scripts/top_back_grt.tcl $(FLOW_DIR)/scripts/top_back_grt_hold.tcl \
  $(FLOW_DIR)/scripts/top_back_grt_finish.tcl \
  $(FLOW_DIR)/scripts/clock_balance.tcl $(FLOW_DIR)/scripts/top_bank_buffers.tcl $(TOP_COMMON))
	$(call top_stage,top_back_grt,route)
	$(call top_stage_limited,top_back_grt_hold,route,$(GRT_HOLD_MINUTES),GRT_HOLD_REPAIR=1) || { \
	  status=$$?; test $$status -eq 124 || exit $$status; \
	  echo "grt: the hold session stopped after $(GRT_HOLD_MINUTES) minutes; it runs again without the hold repair"; \
	  $(call top_stage,top_back_grt_hold,route,GRT_HOLD_REPAIR=0); }

$(TOP_DIR)/route/5_2_route.odb: $(call content,$(TOP_DIR)/route/5_1_grt.odb \
  $(FLOW_DIR)/scripts/top_back_route.tcl $(FLOW_DIR)/scripts/top_pin_edges.tcl)
	$(call top_stage,top_back_route,route)

# ECO on the routed top: extraction in a session of its own (the bank's
# script serves both levels), then threshold swaps, slew, setup and hold
# repair, the straps at the pin edges and a partial route of the nets that
# changed or that the router's report names
$(TOP_DIR)/route/5_2_route.spef: $(call content,$(TOP_DIR)/route/5_2_route.odb \
  $(FLOW_DIR)/scripts/bank_extract.tcl)
	$(call top_stage,bank_extract,eco)

$(TOP_DIR)/route/5_3_eco.odb: $(call content,$(TOP_DIR)/route/5_2_route.spef \
  $(FLOW_DIR)/scripts/top_back_eco.tcl $(FLOW_DIR)/scripts/vt_swap.tcl $(FLOW_DIR)/scripts/top_pin_edges.tcl \
  $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route_again.tcl $(TOP_COMMON))
	$(call top_eco_stage,top_back_eco,eco,$(TOP_DIR)/route/5_3_eco.odb)

# threshold swaps on the ECO's database, judged on its own extraction: the
# ECO's hold repair times its new nets without parasitics. The swaps keep
# each cell's outline, so nothing is routed again.
$(TOP_DIR)/route/5_3_eco.spef: $(call content,$(TOP_DIR)/route/5_3_eco.odb \
  $(FLOW_DIR)/scripts/top_extract_eco.tcl)
	$(call top_stage,top_extract_eco,swap)

$(TOP_DIR)/route/5_4_swap.odb: $(call content,$(TOP_DIR)/route/5_3_eco.spef \
  $(FLOW_DIR)/scripts/top_back_swap.tcl $(FLOW_DIR)/scripts/vt_swap.tcl $(FLOW_DIR)/scripts/port_clock_swap.tcl \
  $(FLOW_DIR)/scripts/hold_flop_swap.tcl $(TOP_COMMON))
	$(call top_stage,top_back_swap,swap)

# delay cells for the last hold misses with ample setup slack, and a partial
# route around them
$(TOP_DIR)/route/5_5_hold.odb: $(call content,$(TOP_DIR)/route/5_4_swap.odb $(TOP_DIR)/route/5_3_eco.spef \
  $(FLOW_DIR)/scripts/top_back_hold.tcl $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/eco_route_again.tcl $(TOP_COMMON))
	$(call top_eco_stage,top_back_hold,hold,$(TOP_DIR)/route/5_5_hold.odb)

# the hold stage's database on its own extraction, at both corners and in
# both modes, ahead of a final stage that starts from it
$(TOP_DIR)/hold/timing_extracted.txt: $(call content,$(TOP_DIR)/route/5_5_hold.odb \
  $(FLOW_DIR)/scripts/top_hold_timing.tcl $(TOP_COMMON))
	$(call top_stage,top_hold_timing,hold)

# final database, parasitics, reports and GDS
# The register files have no layout. The bank's GDS is merged once the bank
# is routed; until then its cell is left empty as well.
# TOP_FINAL_SOURCE names the routed database that the final stage starts
# from: the swaps' after the ECO by default, the hold stage's
# (TOP_FINAL_SOURCE=$(TOP_DIR)/route/5_5_hold.odb; on run 7d its cells cost
# more setup than they won hold, run top_route_7),
# or the route stage's for a first look at a route before its ECO.
TOP_FINAL_SOURCE ?= $(TOP_DIR)/route/5_4_swap.odb
TOP_FINAL_TIMING = $(if $(filter %/5_5_hold.odb,$(TOP_FINAL_SOURCE)),$(TOP_DIR)/hold/timing_extracted.txt)
$(TOP_DIR)/final/6_final.odb: $(call content,$(TOP_FINAL_SOURCE) $(TOP_FINAL_TIMING) \
  $(FLOW_DIR)/scripts/top_back_final.tcl $(TOP_COMMON))
	$(call top_stage,top_back_final,final,FINAL_SOURCE=$(TOP_FINAL_SOURCE))

$(TOP_DIR)/final/6_final.gds: $(call content,$(TOP_DIR)/final/6_final.odb)
	taskset -c $(TOP_CPUS) $(call orfs,rob_top) do-gds RESULTS_DIR=$(TOP_DIR)/final \
	  LOG_DIR=$(TOP_DIR)/final OBJECTS_DIR=$(TOP_DIR)/final/objects \
	  $(if $(wildcard $(BANK_GDS)),ADDITIONAL_GDS=$(BANK_GDS),GDS_ALLOW_EMPTY='fake.*|rob_bank')

# layout picture of the routed top
.PHONY: top-final-image
top-final-image: $(TOP_DIR)/final/6_final.odb
	LEVEL_DIR=$(TOP_DIR) DESIGN_NAME=rob_top IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  taskset -c $(TOP_CPUS) openroad -exit -no_init -no_splash -threads 1 $(FLOW_DIR)/scripts/image.tcl

# trial of power grids on the placed top: name, M5 strap pitch, M8 and M9
# strap width and pitch, M6 and M7 straps (1 or 0) for each variant; each
# bank draws the power of its sign-off run
IR_TRIAL_VARIANTS ?= m5_2.16 2.16 1.6 20 0 m5_2.16_mesh_10 2.16 2.0 10 0
BANK_POWER_W ?= 0.03747
.PHONY: top-ir-trial
top-ir-trial: $(TOP_DIR)/place/3_place.odb $(FLOW_DIR)/scripts/top_ir_trial.tcl $(FLOW_DIR)/scripts/top_pin_edges.tcl
	export IR_TRIAL_VARIANTS='$(IR_TRIAL_VARIANTS)' BANK_POWER_W=$(BANK_POWER_W) && $(call top_stage,top_ir_trial,ir_trial)

# trial of clock layers and balance steps on the tree stage's database, with
# global-route parasitics (flow/scripts/top_clock_trial.tcl); the database is
# not kept
CLOCK_TRIAL ?= m5_m7_gates_leaves
CLOCK_TRIAL_LAYERS ?= M5-M7
CLOCK_TRIAL_BALANCE ?= gates leaves
CLOCK_TRIAL_ROUNDS ?= 4
CLOCK_TRIAL_PCT ?= 90
CLOCK_TRIAL_STEP_PS ?= 10
CLOCK_TRIAL_CELL ?= BUFx2_ASAP7_75t_L
.PHONY: top-clock-trial
top-clock-trial: $(TOP_DIR)/cts/4_cts.odb $(FLOW_DIR)/scripts/top_clock_trial.tcl $(FLOW_DIR)/scripts/clock_balance.tcl
	mkdir -p $(TOP_DIR)/clock_trial && \
	taskset -c $(TOP_CPUS) $(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_clock_trial.tcl \
	  RUN_LOG_NAME_STEM=clock_trial_$(CLOCK_TRIAL) TRIAL_NAME=$(CLOCK_TRIAL) CLK_LAYERS=$(CLOCK_TRIAL_LAYERS) \
	  BALANCE='$(CLOCK_TRIAL_BALANCE)' ROUNDS=$(CLOCK_TRIAL_ROUNDS) PCT=$(CLOCK_TRIAL_PCT) \
	  STEP_PS=$(CLOCK_TRIAL_STEP_PS) DELAY_CELL=$(CLOCK_TRIAL_CELL) && \
	cp $(TOP_DIR)/orfs/logs/asap7/rob_top/base/clock_trial_$(CLOCK_TRIAL).log $(TOP_DIR)/clock_trial/

# trial of the hub junction's repair buffers on the global-route stage's
# database: the global route again as it stands, with the buffers padded, and
# with them moved along x (flow/scripts/top_hub_trial.tcl); the database is
# not kept, the congestion reports go to hub_trial/
HUB_TRIAL_MODES ?= base pad spread
HUB_TRIAL_WINDOW ?= 95 125 130 175
HUB_TRIAL_PAD ?= 4
.PHONY: top-hub-trial
top-hub-trial: $(TOP_DIR)/route/5_1_grt.odb $(FLOW_DIR)/scripts/top_hub_trial.tcl
	mkdir -p $(TOP_DIR)/hub_trial && \
	for mode in $(HUB_TRIAL_MODES); do \
	  taskset -c $(TOP_CPUS) $(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_hub_trial.tcl \
	    RUN_LOG_NAME_STEM=hub_trial_$$mode HUB_TRIAL_MODE=$$mode HUB_TRIAL_WINDOW='$(HUB_TRIAL_WINDOW)' \
	    HUB_TRIAL_PAD=$(HUB_TRIAL_PAD) && \
	  cp $(TOP_DIR)/orfs/logs/asap7/rob_top/base/hub_trial_$$mode.log $(TOP_DIR)/hub_trial/ || exit 1; \
	done

# trial of a placement keep-out in the hub: the placed top as built and the
# top placed again with KEEPOUT_TRIAL_BOXES kept free of cells, each given the
# global-route stage's bank pin buffers and routed globally
# (flow/scripts/top_keepout_trial.tcl, top_place_grt_trial.tcl); the trial's
# placement lies in keepout_trial/, the congestion reports in place_trial/
KEEPOUT_TRIAL_BOXES ?= 98 127.2 116 172
# 1: the keep-out is removed ahead of the bank pin buffers
KEEPOUT_TRIAL_RELEASE ?= 0
# the first legalization's reach in um, x and y (empty: the legalizer's own);
# cells that the global placement leaves over a bank beside the keep-out lie
# farther from a free site than the legalizer's own reach. The trial runs a
# copy of top_place.tcl with this one call changed.
KEEPOUT_TRIAL_DISPLACEMENT ?=
KEEPOUT_TRIAL_DIR = $(TOP_DIR)/keepout_trial
PLACE_TRIAL_DIR = $(TOP_DIR)/place_trial
place_grt_trial = $(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_place_grt_trial.tcl \
  RUN_LOG_NAME_STEM=place_trial_$(1) PLACE_TRIAL_NAME=$(1) PLACE_TRIAL_DB=$(2) PLACE_TRIAL_DIR=$(PLACE_TRIAL_DIR) $(3) && \
  cp $(TOP_DIR)/orfs/logs/asap7/rob_top/base/place_trial_$(1).log $(PLACE_TRIAL_DIR)/
.PHONY: top-keepout-trial
top-keepout-trial: $(TOP_DIR)/place/3_place.odb $(FLOW_DIR)/scripts/top_keepout_trial.tcl \
  $(FLOW_DIR)/scripts/top_place_grt_trial.tcl $(FLOW_DIR)/scripts/top_place.tcl
	mkdir -p $(KEEPOUT_TRIAL_DIR)/place $(PLACE_TRIAL_DIR) && \
	taskset -c $(TOP_CPUS) $(call orfs,rob_top) LEVEL_DIR=$(KEEPOUT_TRIAL_DIR) WORK_HOME=$(KEEPOUT_TRIAL_DIR)/orfs \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_keepout_trial.tcl RUN_LOG_NAME_STEM=keepout_trial \
	  KEEPOUT_TRIAL_SOURCE=$(TOP_DIR)/pdn/2_3_pdn.odb KEEPOUT_TRIAL_BOXES='$(KEEPOUT_TRIAL_BOXES)' && \
	sed '0,/^detailed_placement$$/s//detailed_placement$(if $(KEEPOUT_TRIAL_DISPLACEMENT), -max_displacement {$(KEEPOUT_TRIAL_DISPLACEMENT)})/' \
	  $(FLOW_DIR)/scripts/top_place.tcl > $(KEEPOUT_TRIAL_DIR)/top_place_trial.tcl && \
	{ taskset -c $(TOP_CPUS) $(call orfs,rob_top) LEVEL_DIR=$(KEEPOUT_TRIAL_DIR) WORK_HOME=$(KEEPOUT_TRIAL_DIR)/orfs \
	  run RUN_SCRIPT=$(KEEPOUT_TRIAL_DIR)/top_place_trial.tcl RUN_LOG_NAME_STEM=top_place || \
	  echo "keep-out trial: the placement's final check failed; the trial reads its unchecked database"; } && \
	test -f $(KEEPOUT_TRIAL_DIR)/place/3_place_unchecked.odb && \
	taskset -c $(TOP_CPUS) $(call place_grt_trial,base,$(TOP_DIR)/place/3_place.odb) && \
	taskset -c $(TOP_CPUS) $(call place_grt_trial,keepout,$(KEEPOUT_TRIAL_DIR)/place/3_place_unchecked.odb,PLACE_TRIAL_RELEASE='$(if $(filter 1,$(KEEPOUT_TRIAL_RELEASE)),$(KEEPOUT_TRIAL_BOXES))')
