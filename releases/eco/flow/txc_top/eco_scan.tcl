# The new registers join the standing chains. Each chain takes a share that
# evens out the lengths, as one run of nearby new registers, which goes in
# ahead of the chain flop nearest to the run. The run is fed through a
# buffer beside the driver of that flop's scan input, so that the start's
# net there sees one more pin only.

proc chain_flops {chain} {
    global block
    set net [source_net [[$block findBTerm scan_out\[$chain\]] getNet]]
    set flops {}
    while {1} {
        set flop ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} { set flop [$iterm getInst] }
        }
        if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} break
        set flops [linsert $flops 0 $flop]
        set net [source_net [[$flop findITerm SI] getNet]]
    }
    return $flops
}

set bank_chain_flops [expr {[regexp -all {\mSDFHx[0-9]} [read [open $block_netlist]]] / $block_chains}]
set chain_of {}
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
    set flops [chain_flops $chain]
    foreach flop $flops { dict set chain_of [$flop getName] $chain }
    dict set lengths $chain [expr {[llength $flops] + ($chain < 16 ? $bank_chain_flops : 0)}]
}
set before [dict values $lengths]

# Shares: each new register to the shortest chain
set shares {}
for {set chain 0} {$chain < 20} {incr chain} { dict set shares $chain 0 }
set totals $lengths
foreach entry $eco_flops {
    set shortest 0
    dict for {chain length} $totals {
        if {$length < [dict get $totals $shortest]} { set shortest $chain }
    }
    dict incr totals $shortest
    dict incr shares $shortest
}

# Runs: the new registers in order of a serpentine over 20 um columns,
# cut into the shares, the chains with the longest shares first
set order [lsort -index 1 -integer [lmap entry $eco_flops {
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] x y
    set column [expr {int($x / (20.0 * $dbu))}]
    list $inst [expr {$column * 1000000 + ($column % 2 ? -$y / 10 : $y / 10)}]
}]]
set order [lmap entry $order { lindex $entry 0 }]

set candidates {}
dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    lappend candidates [list $inst $chain [pin_point [$inst findITerm CLK]]]
}

set inserted 0
set runs 0
set enable_groups {}
set position 0
foreach chain [lsort -integer [dict keys $shares]] {
    set share [dict get $shares $chain]
    if {$share == 0} continue
    set run [lrange $order $position [expr {$position + $share - 1}]]
    incr position $share
    set sum_x 0
    set sum_y 0
    foreach inst $run {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / $share}]
    set y [expr {$sum_y / $share}]
    set next ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate other other_chain point
        if {$other_chain != $chain} continue
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set next $other
            set best_distance $distance
        }
    }
    # the run's last register is the one nearest the chain flop
    lassign [pin_point [$next findITerm CLK]] next_x next_y
    set run [lsort -real -decreasing -index 1 [lmap inst $run {
        lassign [$inst getLocation] rx ry
        list $inst [expr {abs($rx - $next_x) + abs($ry - $next_y)}]
    }]]
    set run [lmap entry $run { lindex $entry 0 }]

    set si [$next findITerm SI]
    set feed [$si getNet]
    set feed_driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} { set feed_driver $iterm }
    }
    if {$feed_driver ne ""} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scan_feed_$runs]
        set fed [odb::dbNet_create $block eco_scan_feed_net_$runs]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $fed
        lassign [pin_point $feed_driver] bx by
        $buffer setLocation [expr {int($bx)}] [expr {int($by)}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict set touched_nets [$feed getName] 1
    } else {
        set fed $feed
    }
    set enable [[[$next findITerm SE] getNet] getName]
    set previous $fed
    foreach inst $run {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        # a spare flop drives nothing but the chain
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block eco_scan_link_$inserted]
            [$inst findITerm QN] connect $previous
        }
        dict lappend enable_groups $enable $inst
        incr inserted
    }
    $si disconnect
    $si connect $previous
    dict incr shares $chain -$share
    incr runs
}

# Scan enable
# The new registers of one run share a buffer on the scan enable net of
# the chain flop ahead of which they went, which the start's tree drives
set enable_buffers 0
dict for {name members} $enable_groups {
    set net [$block findNet $name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_scan_enable_$enable_buffers]
    set branch [odb::dbNet_create $block eco_scan_enable_net_$enable_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        [$inst findITerm SE] connect $branch
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set touched_nets $name 1
    incr enable_buffers
}
puts "eco scan: $runs runs, $enable_buffers scan enable buffers"

# Lengths again, walked from the ports
set after {}
set walked 0
for {set chain 0} {$chain < 20} {incr chain} {
    set flops [chain_flops $chain]
    incr walked [llength $flops]
    lappend after [expr {[llength $flops] + ($chain < 16 ? $bank_chain_flops : 0)}]
}
if {$walked != [llength [instances_of SDFHx*]]} {
    error "eco scan: [llength [instances_of SDFHx*]] scan flops, [expr {$walked}] on the chains"
}
set spread [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
puts "eco scan: $inserted registers on the chains; lengths [tcl::mathfunc::min {*}$before] to [tcl::mathfunc::max {*}$before] before, [tcl::mathfunc::min {*}$after] to [tcl::mathfunc::max {*}$after] after"
if {$spread > 4} { error "eco scan: the chains differ by $spread flops" }
