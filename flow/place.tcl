# Placement of either level, from its floorplan

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, for the scan chains
global_placement -density $place_density
set spare_cells flow/$::env(LEVEL)/spares.tcl
if {[file exists $spare_cells]} {
    source $spare_cells
}
stitch_scan_chains $pin_side $scan_lanes
buffer_ports -inputs -outputs

# Timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# Spares stay put through global placement only, and are legalized with the rest
if {[info exists spares]} {
    foreach inst $spares {
        $inst setPlacementStatus PLACED
    }
}

# A level whose eco.tcl is an ECO stage on its routed layout keeps its
# repair round in repair.tcl
set repair_round flow/$::env(LEVEL)/repair.tcl
if {![file exists $repair_round]} {
    set repair_round flow/$::env(LEVEL)/eco.tcl
}
source $repair_round

detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/place.setup.rpt
report_checks -path_delay max -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $build_dir/place.slack.rpt
report_tns -digits 1 >> $build_dir/place.slack.rpt

source flow/place_checks.tcl
save_stage place
write_verilog $build_dir/place.v
