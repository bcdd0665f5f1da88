SCAN_TOP_CPUS ?= 12-14
scan_top_env = cd $(PROJECT_DIR) && BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_DIR=$(BUILD_DIR)/scan_top

.PHONY: scan-sim-top scan-sim-top-bad

# scan shift of the latest top database through all 16 chains, and the same
# with every chain one flip-flop too long
scan-sim-top: top-place
	$(scan_top_env) taskset -c $(SCAN_TOP_CPUS) scripts/scan_shift_top.sh

scan-sim-top-bad: top-place
	$(scan_top_env) taskset -c $(SCAN_TOP_CPUS) scripts/scan_shift_top.sh --wrong-length --expect-fail
