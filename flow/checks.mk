CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_CPUS ?= 12
check_env = cd $(PROJECT_DIR) && FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR)
pin_check = taskset -c $(CHECK_CPUS)

# final databases where they exist, else the placed ones
level_odb = $(firstword $(wildcard $(BUILD_DIR)/$(1)/final/6_final.odb) $(BUILD_DIR)/$(1)/place/3_place.odb)
CHECK_BANK_ODB ?= $(call level_odb,rob_bank)
CHECK_TOP_ODB ?= $(call level_odb,rob_top)

.PHONY: checks flat-timing flat-timing-bad port-budgets port-budgets-bad skew skew-bad
.PHONY: slvt slvt-bad utilization utilization-bad latency-netlist latency-netlist-bad

checks: flat-timing port-budgets skew slvt utilization latency-netlist ir-sum scan-sim-top reset-xsim-netlist

# flat timing of both levels, and the same with a setup uncertainty of 95% of the period
# The reports are handed over too, whatever the verdict.
flat-timing:
	$(check_env) $(pin_check) scripts/flat_timing.sh; status=$$?; \
	  mkdir -p $(HANDOFF_DIR)/flat_timing && \
	  cp -r $(CHECKS_DIR)/flat_timing/func $(CHECKS_DIR)/flat_timing/shift $(HANDOFF_DIR)/flat_timing/ && \
	  exit $$status

flat-timing-bad:
	$(check_env) OUT_DIR=$(CHECKS_DIR)/flat_timing_bad EXTRA_SDC=tests/cases/flat_timing_uncertainty.sdc \
	  $(pin_check) scripts/flat_timing.sh --expect-fail

# the same on the top's global routes, ahead of its detailed route, with the
# final bank; the kit has one RC set, so the SS and FF estimates are equal
.PHONY: flat-timing-grt
flat-timing-grt:
	$(check_env) OUT_DIR=$(CHECKS_DIR)/flat_timing_grt \
	  TOP_NETLIST=$(BUILD_DIR)/rob_top/route/5_1_grt.v TOP_SPEF=$(BUILD_DIR)/rob_top/route/5_1_grt_ss.spef \
	  BANK_NETLIST=$(BUILD_DIR)/rob_bank/final/6_final.v BANK_SPEF=$(BUILD_DIR)/rob_bank/final/6_final.spef \
	  $(pin_check) scripts/flat_timing.sh

# bank port budgets at the four instances, and the same against budgets of 50 ps
port-budgets:
	$(check_env) $(pin_check) scripts/port_budgets.sh

port-budgets-bad:
	$(check_env) OUT_DIR=$(CHECKS_DIR)/port_budgets_bad BANK_CONFIG=tests/cases/rob_bank_tight_budgets.toml \
	  $(pin_check) scripts/port_budgets.sh --expect-fail

# skew through the hierarchy, and the same with the root of one bank's tree 300 ps slow
skew:
	$(check_env) $(pin_check) scripts/clock_skew.sh

skew-bad:
	$(check_env) OUT_DIR=$(CHECKS_DIR)/clock_skew_bad EXTRA_SDC=tests/cases/clock_skew_slow_bank_root.sdc \
	  $(pin_check) scripts/clock_skew.sh --expect-fail

# SLVT share of each level, and the same on a netlist with 60% SLVT
slvt:
	$(check_env) $(pin_check) scripts/slvt_share.py --out $(CHECKS_DIR)/slvt_share \
	  --level rob_bank $(CHECK_BANK_ODB) --level rob_top $(CHECK_TOP_ODB)

slvt-bad:
	$(check_env) $(pin_check) scripts/slvt_share.py --out $(CHECKS_DIR)/slvt_share_bad \
	  --level rob_bank tests/cases/slvt_share_high.v --expect-fail

# bank and top start utilization and the top's channels, and the same on a low
# bank start utilization, with u_bank3 moved 4 um east and with u_bank1 moved 1 um south
utilization:
	$(check_env) $(pin_check) scripts/utilization.sh

utilization-bad:
	$(check_env) OUT_DIR=$(CHECKS_DIR)/utilization_bad/report BANK_FLOORPLAN_REPORT=tests/cases/bank_floorplan_low_utilization.txt \
	  TOP_ODB=$(CHECK_TOP_ODB) $(pin_check) scripts/utilization.sh --expect-fail
	mkdir -p $(CHECKS_DIR)/utilization_bad/channel
	$(check_env) TOP_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(CHECKS_DIR)/utilization_bad/channel/rob_top.odb \
	  $(pin_check) openroad -no_init -no_splash -threads 1 -exit tests/cases/top_wide_channel.tcl \
	  >$(CHECKS_DIR)/utilization_bad/channel/move.log 2>&1
	$(check_env) OUT_DIR=$(CHECKS_DIR)/utilization_bad/channel TOP_ODB=$(CHECKS_DIR)/utilization_bad/channel/rob_top.odb \
	  $(pin_check) scripts/utilization.sh --expect-fail
	mkdir -p $(CHECKS_DIR)/utilization_bad/plain
	$(check_env) TOP_ODB=$(CHECK_TOP_ODB) BAD_ODB=$(CHECKS_DIR)/utilization_bad/plain/rob_top.odb \
	  $(pin_check) openroad -no_init -no_splash -threads 1 -exit tests/cases/top_wide_plain_channel.tcl \
	  >$(CHECKS_DIR)/utilization_bad/plain/move.log 2>&1
	$(check_env) OUT_DIR=$(CHECKS_DIR)/utilization_bad/plain TOP_ODB=$(CHECKS_DIR)/utilization_bad/plain/rob_top.odb \
	  $(pin_check) scripts/utilization.sh --expect-fail

# read latency in a gate-level simulation, and the same behind four more delivery registers
latency-netlist:
	$(check_env) $(pin_check) scripts/latency_netlist.sh

latency-netlist-bad:
	$(check_env) $(pin_check) scripts/latency_netlist.sh --late-delivery --expect-fail

# sum of the two levels' static IR drop from their sign-off runs, and the same
# against a top report at 2.9%
.PHONY: ir-sum ir-sum-bad
ir-sum:
	$(check_env) scripts/ir_sum.py

ir-sum-bad:
	$(check_env) scripts/ir_sum.py --top tests/cases/ir_sum_top_high.json --expect-fail
