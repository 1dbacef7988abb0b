# txc_top, margins that only the layout steps read (times in ps)

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port inputs' hold
# Port delays count from the registers' mean clock arrival. Flat timing takes
# that mean over the banks' registers as well, and there read hold at the L2
# fill port 4 ps short where the top alone met it. The layout steps therefore
# see every timed input 15 ps early, so that hold repair leaves that margin.
set timed_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]
    l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]
    ctl_req ctl_we ctl_addr[*] ctl_wdata[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -min -15 $timed_inputs
