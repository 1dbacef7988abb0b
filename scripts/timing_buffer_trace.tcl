# Setup repair's buffers on the top's global routes: how much slack the nets
# that drive them keep, and what timing does when those on nets with more
# than LIMIT ps of slack are taken out. Run by 'make timing-buffer-trace'
# on grt.odb; the report goes to standard output.
#
# A buffer of setup repair either splits off loads that a critical net need
# not drive, or repeats a long wire. The slack of the net in front of it says
# how critical the net is now; taking the buffers out, rerouting the nets
# that change and timing again says whether they are still needed.

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
load_stage grt {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing
set limit $::env(LIMIT)

proc driver_slack {inst} {
    set input [get_pins [get_full_name $inst]/A]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] == 0} { return [get_property $input slack_max] }
    get_property [lindex $driver 0] slack_max
}

set histogram {}
set removable {}
set buffers 0
set inverters 0
foreach inst [get_cells {rebuffer* split*}] {
    set master [get_property $inst ref_name]
    if {[string match INV* $master] || [string match CKINV* $master]} { incr inverters; continue }
    incr buffers
    set slack [driver_slack $inst]
    if {$slack eq "" || $slack eq "INF"} {
        dict incr histogram untimed
        continue
    }
    dict incr histogram [expr {min(300, int(floor($slack / 50.0)) * 50)}]
    if {$slack > $limit} { lappend removable [get_full_name $inst] }
}
puts "timing buffers: $buffers buffers and $inverters inverters (in pairs)"
puts "buffers by the worst setup slack of the net in front of them, SS, global routes:"
foreach key [lsort -real [dict keys [dict remove $histogram untimed]]] {
    puts [format "  %s %4d ps: %5d" [expr {$key == 300 ? "from" : "from"}] $key [dict get $histogram $key]]
}
if {[dict exists $histogram untimed]} { puts "  untimed: [dict get $histogram untimed]" }
report_worst_slack -max -digits 1
report_tns -digits 1

puts "taking out the [llength $removable] buffers on nets with over $limit ps of slack"
if {[llength $removable] == 0} { error "timing buffer trace: no buffer to take out" }
global_route -start_incremental
remove_buffers {*}$removable
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
with_output_to_variable ends { report_checks -path_delay max -group_path_count 100000 -format end -digits 1 }
puts "setup endpoints that fail without them: [regexp -all {VIOLATED} $ends]"

# The same repairs as the flow's round, on what is left
proc added_buffers {} {
    set count 0
    foreach inst [get_cells -quiet {rebuffer* split* load_slew* wire* max_length*}] { incr count }
    return $count
}
set before [added_buffers]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "repair again: [expr {[added_buffers] - $before}] buffers and inverters put back"
report_worst_slack -max -digits 1
report_tns -digits 1
