set period 1000

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is low in functional operation, so only the data inputs of the scan flip-flops are timed
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the transport engine and host DMA drive the ports from their own registers through a medium buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# each output reaches a register of the neighbouring block over about 50 um of wire
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only
set memories [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# the bank model is written from one corner of the placed bank, so it is treated like the typical-only memories
set banks [get_lib_cells */rob_bank]
set_timing_derate -cell_delay -early 0.90 $banks
set_timing_derate -cell_delay -late 1.10 $banks

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request channel
set request_in [get_ports {req_valid req_kind[*] req_qp[*] req_len[*] req_addr[*] req_data[*]}]
set_input_delay {*}$outside -max 400 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 400 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# grant channel
set grant_out [get_ports {gnt_valid gnt_status[*] gnt_tag[*] gnt_qp[*] gnt_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports gnt_ready]
set_input_delay {*}$outside -min 0 [get_ports gnt_ready]
set_output_delay {*}$outside -max 400 $grant_out
set_output_delay {*}$outside -min 0 $grant_out

# response ingress
set response_in [get_ports {rsp_valid rsp_tag[*] rsp_offset[*] rsp_data[*]}]
set_input_delay {*}$outside -max 500 $response_in
set_input_delay {*}$outside -min 0 $response_in
set_output_delay {*}$outside -max 500 [get_ports rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports rsp_ready]

# delivery egress
set delivery_out [get_ports {dlv_valid dlv_tag[*] dlv_qp[*] dlv_offset[*] dlv_last dlv_bytes[*] dlv_error dlv_data[*]}]
set_input_delay {*}$outside -max 450 [get_ports dlv_ready]
set_input_delay {*}$outside -min 0 [get_ports dlv_ready]
set_output_delay {*}$outside -max 450 $delivery_out
set_output_delay {*}$outside -min 0 $delivery_out

# scan ports carry test data only in shift, where the tester takes half the
# slow period; here they keep a nominal 30% so that the bank chains' last
# flip-flops at the far tip need no extra stage
set scan_budget [expr {0.3 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous to clk and enters rob_reset_sync, so it gets no clock and no hold check.
# Its wire to the first synchroniser stage is bounded to half a period instead.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
