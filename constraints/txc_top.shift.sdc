# txc_top, scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Mode
# scan_en is held high while shifting, so every flop takes its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/txc_top.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
# rst_n counts from the clock's source rather than the registers' mean
# arrival, so that the bound below covers its wire and buffers alone
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asserted asynchronously and clears only the two-flop synchronizer,
# so its path to their clear pins is bounded to one functional period instead
# of timed
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer releases the reset to the clock, so no removal check applies
set_false_path -hold -from [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, at the scan ports' budget
set functional_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] l2_req_ready l2_fill_valid
                                  l2_fill_id[*] l2_fill_data[*] ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {req0_ready req1_ready rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]
                                   l2_req_valid l2_req_addr[*] l2_req_id[*] ctl_ack ctl_rdata[*]}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
