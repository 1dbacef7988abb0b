# txc_bank global route

source flow/common.tcl
source flow/txc_bank/setup.tcl

# Slow corner for setup, fast corner for hold, port budgets after the tree
set ::clock_tree_built 1
load_stage cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/grt.congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# Case analysis makes the scan enable's tree constant, which hides its slew
# from repair_design (sign-off still counts it), so the case is lifted while
# the limits are repaired and the constraints are read again after
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $sdc_file

repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt.repaired.congestion.rpt
check_placement

# Reports
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/grt.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/grt.limits.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage grt
