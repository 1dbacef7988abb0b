# txc_bank, functional mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 833 [get_ports clk]

# Mode
# scan_en is low in functional use, which takes the flops' scan inputs out of
# the timing
set_case_analysis 0 [get_ports scan_en]

source constraints/txc_bank.common.sdc

# Port budgets
# Every bank port is registered just inside the bank, and the register at the
# other end of a port path sits in the top. The top keeps 60% of the 833 ps
# period for its side and the bank 40%, so an input arrives 500 ps after the
# mean clock edge at the bank's registers, and an output is needed 500 ps before
# the next one. The bank is left 333 ps, and 306 ps once the 27 ps of setup
# uncertainty is taken off, for clk-to-q or setup and the wire between the pin
# and its register. For hold we take no credit for the top's clk-to-q, so
# inputs may change right at the edge (min 0) and outputs must hold past it.
set input_budget 500
set output_budget 500

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and control
set control_inputs [get_ports {rst_n inval_req}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {inval_done busy}]
set_output_delay {*}$outside -min 0 [get_ports {inval_done busy}]

# Flush input and its credit
set flush_inputs [get_ports {flush_valid flush_line[*] flush_entry[*]}]
set_input_delay {*}$outside -max $input_budget $flush_inputs
set_input_delay {*}$outside -min 0 $flush_inputs
set_output_delay {*}$outside -max $output_budget [get_ports flush_credit]
set_output_delay {*}$outside -min 0 [get_ports flush_credit]

# Miss request and fill
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max $input_budget $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set miss_outputs [get_ports {miss_valid miss_line[*]}]
set_output_delay {*}$outside -max $output_budget $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs

# Response and its credit
set_input_delay {*}$outside -max $input_budget [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max $output_budget $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Scan ports, idle in this mode
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
