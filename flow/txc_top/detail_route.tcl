# txc_top detailed route

source flow/common.tcl
source flow/txc_top/setup.tcl

set ::clock_tree_built 1
load_stage grt {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# A route that leaves a last knot is taken back and made again from the
# global routes with another seed of the router. One route of this netlist
# left a single short between two wires that passed a crowded spot, which
# neither the router's finishing pass nor a second detailed route on the wires could open.
set seeds {0 17 29}

# Signal wires start at M2, as in the bank. M1 wires that the router drew
# across the cells' M1 pin stubs widened M1 over the V0 cuts in them, which
# the kit's DRC deck flags (V0.M1.AUX.3) and the router's own rules miss.
foreach seed $seeds {
    trial_start
    detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
        -droute_end_iter 64 -or_seed $seed -verbose 1
    set left [detailed_route_num_drvs]
    puts "route: seed $seed leaves $left violations"
    if {$left == 0 || $seed == [lindex $seeds end]} {
        trial_finish 1
        break
    }
    trial_finish 0
}

# Reports
report_wire_length -summary
save_stage route
