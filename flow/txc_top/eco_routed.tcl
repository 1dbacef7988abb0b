# txc_top ECO on the routed database

source flow/common.tcl
source flow/txc_top/setup.tcl

set ::clock_tree_built 1
load_stage route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Misses on the extracted wires, with the scan enable's tree switching for
# the limits, as sign-off counts them
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
unset_case_analysis [get_ports scan_en]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps (margins %d and %d), %d slew and capacitance violations" \
    $setup $hold $eco_setup_margin $eco_hold_margin $limits]

# A routed top that keeps its margins stays as it is, cell for cell and wire
# for wire
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $limits == 0} {
    puts "eco: nothing to repair"
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    file copy -force $build_dir/route.def $build_dir/eco.def
    exit 0
}

# Repair on the extracted wires, then route what changed
global_route -start_incremental
repair_design
read_sdc $sdc_file
read_sdc $layout_sdc_file
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -top_routing_layer $top_layer -output_drc $build_dir/eco.drc.rpt -verbose 1
check_placement

save_stage eco

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/eco.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/eco.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
