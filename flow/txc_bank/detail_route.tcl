# txc_bank detailed route

source flow/common.tcl
source flow/txc_bank/setup.tcl

set ::clock_tree_built 1
load_stage grt {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -top_routing_layer $top_layer -output_drc $build_dir/route.drc.rpt -verbose 1

# Extraction drops the router's patches, so the stage is saved before it
save_stage route

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/route.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route.limits.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
