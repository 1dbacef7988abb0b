# txc_top functional ECO on the routed release 1.1 top: patch, repair of the
# new logic, and the routes of what changed

source flow/common.tcl
source flow/txc_top/setup.tcl

set ::clock_tree_built 1
load_stage start {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental
source flow/txc_top/eco_patch.tcl
save_stage eco_patch

# Repair
# Every cell of the start is held, so repair only sizes the new cells and
# buffers nets. Hold is repaired as in the frozen flow, at 8 ps with the
# delay cells free. Setup aims at 50 ps on the new paths, which starts them
# above the start's own worst path (+40.8 ps on the extracted wires of the
# start, and +47.4 ps at sign-off).
set eco_setup_margin 50
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Repair legalizes as it goes, so the start cells are locked here already.
# The buffers that feed the new logic from start nets are held too, since
# repair would take them out and load the start nets again.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^eco_(tap|scan_feed)_} [$inst getName]]} { $inst setDoNotTouch 1 }
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
repair_design
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells

detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
        $inst setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^eco_(tap|scan_feed)_} [$inst getName]]} { $inst setDoNotTouch 0 }
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
check_placement

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} { incr added }
}
puts "eco: $added cells added in all, repair included"

# Routes
# Each net of the start that now reaches a new cell, or whose pins the patch
# changed, loses its wires and is routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set redo [dict exists $touched_nets [$net getName]]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {![dict exists $start_status [[$iterm getInst] getName]]} {
                set redo 1
                break
            }
        }
    }
    if {$redo && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets of the start taken off for routing"
global_route -end_incremental

detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
puts "eco: detailed route leaves [detailed_route_num_drvs] violations"

# Second round on the extracted wires
# The repair above estimated the new nets from placement. A round on the
# routed wires mends what they changed, with the start cells held as before.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^eco_(tap|scan_feed)_} [$inst getName]]} { $inst setDoNotTouch 1 }
}
set before_round [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
        $inst setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^eco_(tap|scan_feed)_} [$inst getName]]} { $inst setDoNotTouch 0 }
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
check_placement
puts "eco: the second round added [expr {[llength [$block getInsts]] - $before_round}] cells"
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![dict exists $start_status [[$iterm getInst] getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            break
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
puts "eco: second detailed route, $rerouted nets, leaves [detailed_route_num_drvs] violations"

report_wire_length -summary
save_stage route
