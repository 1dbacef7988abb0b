# txc_top, margins that only the layout steps read (times in ps)

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port inputs' hold
# Port delays count from the registers' mean clock arrival. The layout steps
# see the banks through their views, so their mean is the top's registers'
# alone, while flat timing and sign-off take the mean over the banks'
# registers as well. A tree that puts the banks' registers ahead of the
# top's would therefore hide hold lost at the input ports. The tree balances
# the banks by their registers' mean insertion (flow/tree_view.py), so the
# flat mean is no earlier than the top's (on the routed top of run top-17
# the banks' registers came 1 to 4 ps after the top's mean at SS and FF).
# The inputs' minimum delay is therefore the constraints' own 0 here too,
# and the hold repair aims at its own margin of 8 ps (flow/txc_top/eco.tcl).
set timed_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]
    l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]
    ctl_req ctl_we ctl_addr[*] ctl_wdata[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $timed_inputs
