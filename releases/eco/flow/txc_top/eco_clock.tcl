# Clock leaves of the standing tree, by the gate or port at their root

# The net at the root of a leaf net's branch: up through buffers and
# inverters to a clock gate or the clock port. Returns the root and the
# number of inversions on the way.
proc branch_root {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net $inversions
}

# Leaf nets under a root that clock registers, with their inversions
proc branch_leaves {root} {
    set leaves {}
    set level [list [list $root 0]]
    while {[llength $level]} {
        set next {}
        foreach entry $level {
            lassign $entry net inversions
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set more [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
                    lappend next [list [[$inst findITerm Y] getNet] $more]
                } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr sinks
                }
            }
            if {$sinks > 0} { lappend leaves [list $net $inversions] }
        }
        set level $next
    }
    return $leaves
}

# The point of a net's driver, or of its first sink for a net from a port
proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [pin_point $iterm] }
    }
    return [pin_point [lindex [$net getITerms] 0]]
}

# Each new register goes to the nearest leaf of its branch. A leaf that
# would take more than 16 of them keeps the 12 nearest, and the others hang
# on one copy of the leaf's driver, placed among them and driven from the
# same net as that driver. Sixteen more registers slow a leaf by about
# 15 ps; one more pin on its parent costs the siblings little.
set leaf_cache {}
set leaf_groups {}
foreach entry $eco_flops {
    lassign $entry flop peer
    set inst [$block findInst $flop]
    set peer_net [[[$block findInst $peer] findITerm CLK] getNet]
    lassign [branch_root $peer_net] root parity
    set key [$root getName]
    if {![dict exists $leaf_cache $key]} {
        dict set leaf_cache $key [branch_leaves $root]
    }
    lassign [pin_point [$inst findITerm CLK]] x y
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaf_cache $key] {
        lassign $leaf net inversions
        if {$inversions != $parity} continue
        lassign [net_point $net] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no leaf for $flop under [$root getName]" }
    dict lappend leaf_groups [$best getName] [list $inst $best_distance]
}

set copies 0
set direct 0
dict for {name members} $leaf_groups {
    set leaf [$block findNet $name]
    dict set touched_nets $name 1
    set members [lmap member [lsort -real -index 1 $members] { lindex $member 0 }]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set keep [expr {[llength $members] > 16 && $driver ne "" ? 12 : [llength $members]}]
    foreach inst [lrange $members 0 [expr {$keep - 1}]] {
        [$inst findITerm CLK] connect $leaf
        incr direct
    }
    set rest [lrange $members $keep end]
    if {[llength $rest] == 0} continue

    set parent [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_$copies]
    set branch [odb::dbNet_create $block eco_clock_net_$copies]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach inst $rest {
        [$inst findITerm CLK] connect $branch
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $rest]}] [expr {$sum_y / [llength $rest]}]
    $copy setPlacementStatus PLACED
    lappend new_cells $copy
    dict set touched_nets [$parent getName] 1
    puts [format "eco clock: %d new registers of leaf %s on eco_clock_%d, a copy of %s" \
        [llength $rest] $name $copies [[$driver getMaster] getName]]
    incr copies
}
puts "eco: [llength $eco_flops] new registers, $direct on leaves of the start and the rest on $copies copies of leaf drivers"
