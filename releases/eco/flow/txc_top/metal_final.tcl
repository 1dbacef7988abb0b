# txc_top final database of the metal-only patch, and timing on extracted wires

source flow/common.tcl
source flow/txc_top/setup.tcl
source flow/txc_top/latency.tcl

set ::clock_tree_built 1
read_libs $macros $blocks {SS FF}
read_lefs $macros $blocks
read_def $build_dir/metal.def
read_constraints
set_wire_values
source $::env(LAYOUT_SETTINGS)
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage final
write_verilog $build_dir/final.v
drt::check_drc -output_file $build_dir/final.drc.rpt
check_antennas -report_file $build_dir/final.antenna.rpt

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tree_latency {SS FF} $build_dir/final.latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/final.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The patch's new paths, through the nets that it made, and every path
# through a net that it routed again or trimmed
set new_nets [get_nets patch_*]
report_checks -path_delay max -through $new_nets -group_path_count 5 -digits 1 > $build_dir/final.patch_setup.rpt
report_checks -path_delay min -through $new_nets -group_path_count 5 -digits 1 > $build_dir/final.patch_hold.rpt
set patch_nets [get_nets [split [string trim [read [open $build_dir/patch_nets.txt]]] "\n"]]
report_checks -path_delay max -through $patch_nets -group_path_count 5 -digits 1 > $build_dir/final.touched_setup.rpt
report_checks -path_delay min -through $patch_nets -group_path_count 5 -digits 1 > $build_dir/final.touched_hold.rpt

unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.limits.rpt
