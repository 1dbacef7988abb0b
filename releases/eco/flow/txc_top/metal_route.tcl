# Routes of the patch's nets alone, in a scratch session
# The router moves the wires of neighbouring nets when it needs room, so
# every other net near the patch is made a special net here, with its wires
# and vias as fixed shapes, and nets further away lose their wires. Only the
# patch's nets are then left to route, and only on the layers up to
# metal_top_layer. The routes go back into the full layout by
# flow/txc_top/splice_routes.py.

source flow/common.tcl
source flow/txc_top/setup.tcl

read_lefs $macros $blocks
read_def $build_dir/patch_trimmed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal_top_layer $::env(METAL_TOP_LAYER)
set patch_nets [split [string trim [read [open $build_dir/patch_nets.txt]]] "\n"]

# Window around the patch
set window_margin [expr {int(20 * $dbu)}]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $patch_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set x0 [expr {$x0 - $window_margin}]
set y0 [expr {$y0 - $window_margin}]
set x1 [expr {$x1 + $window_margin}]
set y1 [expr {$y1 + $window_margin}]
puts [format "metal route: window %.1f %.1f %.1f %.1f um" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Held nets
set patch [dict create]
foreach name $patch_nets { dict set patch $name 1 }
set held 0
set dropped 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} continue
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        odb::dbWire_destroy $wire
        incr dropped
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "metal route: $held nets held as fixed shapes, $dropped further away without wires"

# Routes
set_routing_layers -signal M2-$metal_top_layer
global_route -verbose
detailed_route -output_drc $build_dir/metal_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $metal_top_layer \
    -droute_end_iter 64 -verbose 1
puts "metal route: detailed route leaves [detailed_route_num_drvs] violations"
check_antennas -report_file $build_dir/metal_route.antenna.rpt
write_def $build_dir/metal_route.def
