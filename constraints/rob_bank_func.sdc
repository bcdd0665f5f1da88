set period 1000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is low in functional operation, so only the data inputs of the scan flip-flops are timed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# every input comes from a top register across the channel, so a medium buffer drives it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# every output feeds a top register across the channel: a few gate inputs and about 50 um of wire
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memory macros have a typical view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# write port
set write_in [get_ports {wr_valid wr_index[*] wr_data[*]}]
set_input_delay {*}$outside -max $budget $write_in
set_input_delay {*}$outside -min 0 $write_in
set_output_delay {*}$outside -max $budget [get_ports wr_overflow]
set_output_delay {*}$outside -min 0 [get_ports wr_overflow]

# read port
set read_in [get_ports {rd_valid rd_index[*]}]
set read_out [get_ports {rd_data[*] rd_data_valid}]
set_input_delay {*}$outside -max $budget $read_in
set_input_delay {*}$outside -min 0 $read_in
set_output_delay {*}$outside -max $budget $read_out
set_output_delay {*}$outside -min 0 $read_out

# free list
set free_out [get_ports {fl_valid fl_index[*]}]
set_input_delay {*}$outside -max $budget [get_ports fl_credit]
set_input_delay {*}$outside -min 0 [get_ports fl_credit]
set_output_delay {*}$outside -max $budget $free_out
set_output_delay {*}$outside -min 0 $free_out

# reset from a top register
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
