# txc_top global route and timing repair on its routes

source flow/common.tcl
source flow/txc_top/setup.tcl
source flow/txc_top/latency.tcl

set ::clock_tree_built 1
load_stage cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Congestion of the routes in the gcell grid. Each call writes the grid to a
# table for the picture and returns the overflow in tracks.
proc record_congestion {table} {
    global block dbu signal_layers
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lassign [split $signal_layers -] low high
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= [string index $low 1] && $level <= [string index $high 1]} { lappend layers $layer }
    }
    set out [open $table w]
    puts $out "x0,y0,x1,y1,layer,capacity,usage"
    set overflow 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs $i+1] : [[$block getDieArea] xMax]}]
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys $j+1] : [[$block getDieArea] yMax]}]
            foreach layer $layers {
                set capacity [$grid getCapacity $layer $i $j]
                set usage [$grid getUsage $layer $i $j]
                if {$usage > 0 || $capacity > 0} {
                    puts $out "$x0,$y0,$x1,$y1,[$layer getName],$capacity,$usage"
                }
                if {$usage > $capacity} { set overflow [expr {$overflow + $usage - $capacity}] }
            }
        }
    }
    close $out
    return $overflow
}

# Tracks that cross the horizontal line at half the die height inside the
# spine, layer by layer
proc record_spine_middle {file {baseline {}}} {
    global block dbu
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set row 0
    while {$row + 1 < [llength $ys] && [lindex $ys $row+1] <= $middle} { incr row }
    set left [[[$block findInst u_bank1] getBBox] xMax]
    set right [[[$block findInst u_bank3] getBBox] xMin]
    set out [open $file w]
    puts $out [format "spine middle: y = %.2f um, x = %.2f to %.2f um, gcell row %d" \
        [expr {double($middle) / $dbu}] [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] $row]
    puts $out [format "%-6s %9s %9s %9s %7s %9s %9s" layer tracks blocked nets use% overflow full_gcells]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0 || [$layer getDirection] ne "VERTICAL"} continue
        set capacity 0
        set blocked 0
        set usage 0
        set overflow 0
        set full 0
        for {set i 0} {$i < [llength $xs]} {incr i} {
            if {[lindex $xs $i] < $left || [lindex $xs $i] >= $right} continue
            set c [$grid getCapacity $layer $i $row]
            set u [$grid getUsage $layer $i $row]
            set b [expr {[dict exists $baseline [$layer getName],$i] ? [dict get $baseline [$layer getName],$i] : 0}]
            incr capacity [expr {int($c)}]
            incr blocked [expr {int($b)}]
            incr usage [expr {int($u - $b)}]
            if {$u > $c} { incr overflow [expr {int($u - $c)}] }
            if {$c > 0 && $u >= $c} { incr full }
        }
        if {$capacity == 0 && $usage == 0} continue
        set free [expr {$capacity - $blocked}]
        puts $out [format "%-6s %9d %9d %9d %6.1f%% %9d %9d" [$layer getName] $capacity $blocked $usage \
            [expr {$free ? 100.0 * $usage / $free : 0}] $overflow $full]
    }
    close $out
    puts [read [open $file]]
}

# Tracks that the grid, the macros and the banks take, from a route of no
# nets, in the gcell row of the spine's middle
proc blocked_tracks {} {
    global block
    set grid [$block getGCellGrid]
    set ys [$grid getGridY]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set row 0
    while {$row + 1 < [llength $ys] && [lindex $ys $row+1] <= $middle} { incr row }
    set found {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] == 0 || [$layer getDirection] ne "VERTICAL"} continue
        for {set i 0} {$i < [llength [$grid getGridX]]} {incr i} {
            dict set found [$layer getName],$i [$grid getUsage $layer $i $row]
        }
    }
    return $found
}

# Tracks taken before any net is routed
global_route -allow_congestion -skip_large_fanout_nets 0
set baseline [blocked_tracks]
record_congestion $build_dir/grt.blocked.csv

# First route, as placed and clocked
global_route -allow_congestion -congestion_report_file $build_dir/grt.congestion.rpt
set overflow [record_congestion $build_dir/grt.first.csv]
record_spine_middle $build_dir/grt.spine.first.rpt $baseline
puts "congestion: $overflow tracks of overflow on the first route"

# Repair on the routes
estimate_parasitics -global_routing
report_tree_latency {SS FF} $build_dir/grt.latency.first.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The repairs see the routes only if the estimate is taken again inside the
# incremental session, as the repair round does with repair_parasitics. The
# tree is evened out first, since the routes move its skew by up to 15 ps
# from the placement's estimate.
global_route -start_incremental
estimate_parasitics -global_routing
even_clock_tree 25
set repair_parasitics global_routing
source flow/txc_top/eco.tcl
detailed_placement
global_route -end_incremental

# Reports
set overflow [record_congestion $build_dir/grt.csv]
record_spine_middle $build_dir/grt.spine.rpt $baseline
puts "congestion: $overflow tracks of overflow after repair"

estimate_parasitics -global_routing
report_tree_latency {SS FF} $build_dir/grt.latency.rpt
report_design_area
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/grt.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/grt.hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage grt
write_guides $build_dir/grt.guide

# Detailed routing starts only from a clean global route
if {$overflow > 0} {
    file rename -force $build_dir/grt.odb $build_dir/grt.overflow.odb
    error "global route: $overflow tracks of overflow"
}
