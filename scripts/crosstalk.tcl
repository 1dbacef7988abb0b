# Setup and hold of a routed level with and without crosstalk, on extracted
# wires at SS and FF. Run by the layout tool with LEVEL and BUILD_DIR set.

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl
set ::clock_tree_built 1
load_stage final {SS FF}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

foreach {reading coupled} {quiet 0 coupled 1} {
    time_with_coupling $coupled
    report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/crosstalk.$reading.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/crosstalk.$reading.hold.rpt
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "crosstalk %s: setup %.1f ps, hold %.1f ps" $reading $setup $hold]
    report_tns -digits 1
}
