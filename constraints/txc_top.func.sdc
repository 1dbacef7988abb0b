# txc_top, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 833 [get_ports clk]

# Mode
# scan_en is low in functional use, which takes the flops' scan inputs and the
# clock gates' test enables out of the timing
set_case_analysis 0 [get_ports scan_en]

source constraints/txc_top.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
# rst_n counts from the clock's source rather than the registers' mean
# arrival, so that the bound below covers its wire and buffers alone
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asserted asynchronously and clears only the two-flop synchronizer,
# so its path to their clear pins is bounded to one period instead of timed
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases the reset to the clock, so no removal check applies
set_false_path -hold -from [get_ports rst_n]

# Request lanes
set request_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$outside -max 333 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 333 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {req0_ready req1_ready}]

# Response lanes
set response_outputs [get_ports {rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]
set_output_delay {*}$outside -max 333 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# L2 miss request and fill, on the far side of the core
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set_input_delay {*}$outside -max 417 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*]}]
set_output_delay {*}$outside -max 417 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# Control port
set control_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$outside -max 375 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$outside -max 375 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 333 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 333 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
