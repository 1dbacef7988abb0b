# txc_bank ECO on the routed database

source flow/common.tcl
source flow/txc_bank/setup.tcl

set ::clock_tree_built 1
load_stage route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the extracted wires, then route what changed
global_route -start_incremental

# Case analysis makes the scan enable's tree constant, which hides its slew
# from repair_design (sign-off still counts it), so the case is lifted while
# the limits are repaired and the constraints are read again after
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $sdc_file

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -top_routing_layer $top_layer -output_drc $build_dir/eco.drc.rpt -verbose 1
check_placement

save_stage eco

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/eco.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/eco.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
