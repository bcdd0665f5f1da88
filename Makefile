SHELL := /bin/bash

.PHONY: test ci bank-early top-early lint cases model rate-depth2 rate-depth3

test: ci

# the function checks of both levels run in the background while the flow steps run
ci:
	scripts/ci_steps.sh bank-place bank-check bank-early scan-sim scan-sim-bad reset-xsim reset-xsim-bad top-synth top-early reset-tree reset-tree-bad

bank-early: bank-place
	scripts/early.sh signoff/rob_bank.toml build/rob_bank/place/3_place.odb

top-early: top-synth
	scripts/early.sh signoff/rob_top.toml build/rob_top/synth/1_synth.v

# the synthesized top's reset registers and handshake gates, and the same on a
# netlist whose reset registers are merged into one
.PHONY: reset-tree reset-tree-bad
RESET_TREE_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*)

reset-tree: top-synth
	python3 scripts/reset_tree.py build/rob_top/synth/1_synth.v --liberty $(RESET_TREE_LIBERTY)

reset-tree-bad:
	python3 scripts/reset_tree.py tests/cases/reset_tree_merged.v --liberty $(RESET_TREE_LIBERTY) --expect-fail

lint:
	scripts/lint.sh designs/rob_bank.json
	scripts/lint.sh designs/rob_top.json

# expected results of the directed bench cases
cases:
	python3 model/rob_ref.py --write tests/cases

model:
	$(MAKE) -f model/model.mk model

# the bench cannot set parameters, so each staging depth is its own build
rate-depth2:
	scripts/bench_depth.sh 2

rate-depth3:
	scripts/bench_depth.sh 3

.PHONY: reset-xsim reset-xsim-bad

# four-state reset simulation in icarus, and the same on a unit whose flag has no reset
reset-xsim:
	scripts/reset_xsim.sh

reset-xsim-bad:
	scripts/reset_xsim.sh --replace tests/cases/rob_bank_overflow_no_reset.sv --expect-fail

.PHONY: reset-xsim-netlist reset-xsim-netlist-bad

# the same on the final netlists of the top and the bank, and with the bank's
# RTL, its flag without reset, in place of the bank netlist
reset-xsim-netlist:
	BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) scripts/reset_xsim.sh --netlist

reset-xsim-netlist-bad:
	BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) scripts/reset_xsim.sh --netlist --replace tests/cases/rob_bank_overflow_no_reset.sv --expect-fail

.PHONY: invariants invariants-bad invariants-yield-bad

# every top bench run with invariants bound into units that no port shows,
# and the same with a tracker that closes an abort of a tag that is not open,
# and with one that reads the tag record in the cycle of a delivery pick
INVARIANT_CPUS ?= 12-14

invariants:
	taskset -c $(INVARIANT_CPUS) scripts/bench_invariants.sh

invariants-bad:
	taskset -c $(INVARIANT_CPUS) scripts/bench_invariants.sh --replace tests/cases/rob_tracker_abort_closed_tag.sv --expect-fail

invariants-yield-bad:
	taskset -c $(INVARIANT_CPUS) scripts/bench_invariants.sh --replace tests/cases/rob_tracker_no_yield.sv --expect-fail

.PHONY: scan-sim scan-sim-bad

# scan shift of the placed bank, and the same against a chain length one too long
scan-sim: bank-place
	BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh

scan-sim-bad: bank-place
	BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh --wrong-length --expect-fail

# congestion regions of a placed level from a trial global route
CONGESTION_ITERATIONS ?= 50
.PHONY: bank-congestion top-congestion

bank-congestion: bank-place
	$(call orfs,rob_bank) run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS)
	scripts/congestion_map.py $(BUILD_DIR)/rob_bank/place/congestion.rpt $(BUILD_DIR)/rob_bank/floorplan/floorplan.txt \
	  $(BUILD_DIR)/rob_bank/place/rob_bank_congestion.png

top-congestion: top-place
	$(call orfs,rob_top) run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS)
	scripts/congestion_map.py $(BUILD_DIR)/rob_top/place/congestion.rpt $(BUILD_DIR)/rob_top/floorplan/floorplan.txt \
	  $(BUILD_DIR)/rob_top/place/rob_top_congestion.png

-include flow/flow.mk
-include flow/top.mk
-include flow/top_back.mk
-include flow/bank_back.mk
-include flow/checks.mk
-include flow/scan_top.mk
-include flow/handoff.mk

# every level to GDS, the full sign-off of each level, and the project's own checks
.PHONY: signoff top-signoff
top-signoff: $(BUILD_DIR)/rob_top/final/6_final.gds
	signoff run signoff/rob_top.toml $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/rob_top

signoff:
	$(MAKE) bank-signoff
	$(MAKE) top-bank-views
	$(MAKE) top-signoff
	$(MAKE) checks
