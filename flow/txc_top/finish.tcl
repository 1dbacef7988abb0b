# txc_top fill, final database and timing on extracted wires

source flow/common.tcl
source flow/txc_top/setup.tcl
source flow/txc_top/latency.tcl

set ::clock_tree_built 1
load_stage eco {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Plain fillers of each threshold voltage, since decap cells placed after
# routing can break the spacing to wires already drawn
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_verilog $build_dir/final.v
drt::check_drc -output_file $build_dir/final.drc.rpt

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tree_latency {SS FF} $build_dir/final.latency.rpt
report_design_area
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/final.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Limits as sign-off counts them, with the scan enable's tree switching
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.limits.rpt
