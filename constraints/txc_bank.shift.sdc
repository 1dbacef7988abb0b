# txc_bank, scan shift mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]

# Mode
# scan_en is held high while shifting, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/txc_bank.common.sdc

# Port budgets
# The same 60/40 split as in functional mode, of the 10 ns shift period
set input_budget 6000
set output_budget 6000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {rst_n inval_req flush_valid flush_line[*] flush_entry[*] fill_valid fill_data[*] rsp_credit}]
set_input_delay {*}$outside -max $input_budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {inval_done busy flush_credit miss_valid miss_line[*] rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max $output_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
