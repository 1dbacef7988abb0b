# txc_bank clock tree

source flow/common.tcl
source flow/txc_bank/setup.tcl

# Slow corner for setup, fast corner for hold
load_stage place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree is routed on M4 to M6, whose mean resistance is well under the
# platform's estimate for clock wires, so it is priced as M5
set_wire_rc -clock -layer M5

# Tree
# LVT buffers keep the insertion near the 300 ps that the bank's budget
# allows, and the skew limit is the bank's 25 ps
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25

# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file

source flow/txc_bank/repair.tcl
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk > $build_dir/cts.latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage cts
write_verilog $build_dir/cts.v
