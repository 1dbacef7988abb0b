# txc_bank fill and final database

source flow/common.tcl
source flow/txc_bank/setup.tcl

set ::clock_tree_built 1
load_stage eco {SS FF}

# Fill
# Every gap in the rows is filled, with decap where it fits. Each threshold
# voltage has its own fillers, since a gap takes the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend fillers DECAPx${size}_ASAP7_75t_$vt
    }
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

save_stage final
write_verilog $build_dir/final.v

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_design_area
report_clock_skew
report_clock_latency -clock clk > $build_dir/final.latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/final.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Limits as sign-off counts them, with the scan enable's tree switching
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.limits.rpt
