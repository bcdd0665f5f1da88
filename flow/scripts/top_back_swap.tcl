# threshold swaps on the ECO's routed top, judged on its extracted parasitics
# The ECO's hold repair times the nets that it makes without parasitics
# (EST-0027), and on run 7d two of its HB4xp67 delay cells in one path left
# -41.3 ps of setup at SS after extraction. A faster threshold flavour has the
# same outline and pins, so the routing stands and nothing is routed again.
# A swap is kept only while hold at ff keeps its margin, in both modes.
source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
source $::env(FLOW_SCRIPTS)/top_back_reports.tcl
source $::env(FLOW_SCRIPTS)/vt_swap.tcl
source $::env(FLOW_SCRIPTS)/port_clock_swap.tcl
source $::env(FLOW_SCRIPTS)/hold_flop_swap.tcl
read_db $::env(LEVEL_DIR)/route/5_3_eco.odb
read_spef -corner ss $::env(LEVEL_DIR)/route/5_3_eco.spef
read_spef -corner ff $::env(LEVEL_DIR)/route/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set swap $::env(LEVEL_DIR)/swap
report_top_timing $swap/timing_before.txt

# late port registers first, so that the setup swaps below see their clocks
set clock_report [open $swap/port_clocks.txt w]
set clock_swaps [swap_late_port_clocks $clock_report 40.0 2 3]
close $clock_report
puts "swap: $clock_swaps clock cells above late port registers swapped to SL"
report_top_timing $swap/timing_port_clocks.txt

# setup paths at ss and ff, both modes at once
swap_thresholds -label swap -setup_margin 10.0 -hold_margin 4.0 -scenes {ss ff} -rounds 6 -hold_rounds 4 \
  -scan_en free

# hold paths within the margin that the swaps above leave, by their launching
# flip-flops
set flop_report [open $swap/hold_flops.txt w]
set flop_swaps [swap_hold_launch_flops $flop_report 10.0 4.0 {ss ff} 4]
close $flop_report
puts "swap: $flop_swaps flip-flops launching hold paths within 4 ps swapped to a slower threshold"
report_top_timing $swap/timing_after.txt
write_db $::env(LEVEL_DIR)/route/5_4_swap.odb
