# Scan chains ordered by clock branch, once the tree stands
#
# The chains were stitched at placement, by location, before any clock tree.
# Consecutive flops of a chain then often hang on different leaves of the
# tree, and each such link needs hold cells in shift mode, as much as the
# two leaves lie apart. Here each chain keeps its flops, its first and its
# last, and takes the others leaf by leaf: the leaves in the order in which
# the chain first reached them, the flops of a leaf in their old order. A
# link then crosses from one leaf to another only once for each leaf.

# The flops of one chain, from its first to its last, walked back from the
# scan_out port over the SI pins (source_net passes buffers and inverters)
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

proc clock_leaf {flop} {
    [[$flop findITerm CLK] getNet] getName
}

# Take a buffer or inverter off the netlist once it drives nothing, and the
# ones before it that then drive nothing either
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} return
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set links_before 0
set links_after 0
set moved 0
for {set chain 0} {$chain < 20} {incr chain} {
    set flops [chain_flops $chain]
    if {[llength $flops] < 3} continue
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set inner [lrange $flops 1 end-1]
    set leaves {}
    foreach flop $inner {
        dict lappend leaves [clock_leaf $flop] $flop
    }
    set order [list $first]
    dict for {leaf members} $leaves { lappend order {*}$members }
    lappend order $last
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[clock_leaf [lindex $flops $i]] ne [clock_leaf [lindex $flops [expr {$i - 1}]]]} { incr links_before }
        if {[clock_leaf [lindex $order $i]] ne [clock_leaf [lindex $order [expr {$i - 1}]]]} { incr links_after }
    }
    # Stitch the inner flops and the last one anew
    for {set i 1} {$i < [llength $order]} {incr i} {
        set flop [lindex $order $i]
        set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old eq $previous} continue
        $si disconnect
        $si connect $previous
        drop_unloaded $old
        incr moved
    }
}
puts "scan order: $links_before links between clock leaves before, $links_after after; $moved SI pins stitched anew"
