# txc_top functional ECO: the patch, sourced by flow/txc_top/eco_route.tcl
#
# patch.tcl holds the cones of the new registers and outputs
# (flow/txc_top/eco_patch.py). Every cell of the start is locked while the
# new cells are legalized, so none of them moves. Nets of the start whose
# pins change are gathered in touched_nets, for the router.

source $build_dir/patch.tcl
set touched_nets {}
if {![info exists eco_global_placement]} { set eco_global_placement 1 }

remove_fillers

# Start cells and their placement status, for the lock
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Centre of a pin's cell
proc pin_point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# A start net that feeds new logic does so through a buffer of its own
# beside its driver, so that the start's paths see one more pin, not the cone
set taps {}
set tap_cells {}
proc tap_net {net driver} {
    global block db taps tap_cells touched_nets
    set name [$net getName]
    if {![dict exists $taps $name]} {
        set count [dict size $taps]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_tap_$count]
        set branch [odb::dbNet_create $block eco_tap_net_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        lassign [pin_point $driver] x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend tap_cells $buffer
        dict set taps $name $branch
        dict set touched_nets $name 1
    }
    dict get $taps $name
}

# Nets of the patch
proc patch_net {ref} {
    global block
    lassign $ref kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        port {
            set net [[$block findBTerm $name] getNet]
            dict set ::touched_nets [$net getName] 1
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name in the start" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin drives no net in the start" }
            set net [tap_net $net [$inst findITerm $pin]]
        }
    }
    return $net
}

# New cells. Registers become their scan twins, as in the frozen flow.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        set master SDFHx${drive}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    foreach pair $pins {
        lassign $pair pin ref
        [$inst findITerm $pin] connect [patch_net $ref]
    }
    lappend new_cells $inst
}
puts "eco: [llength $new_cells] cells added by the patch, and [llength $tap_cells] buffers that feed them from nets of the start"

# Changed outputs
# The new logic drives the port's buffers, and the cells that drove them
# before are taken off once they drive nothing
set removed {}
proc sweep {net} {
    global removed
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0} continue
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [$inst isBlock]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend todo {*}$inputs
    }
}

foreach entry $eco_ports {
    lassign $entry port ref
    set port_net [[$block findBTerm $port] getNet]
    while {1} {
        set old_driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set old_driver $iterm }
        }
        if {$old_driver eq "" || ![string match BUF* [[[$old_driver getInst] getMaster] getName]]} break
        set port_net [[[$old_driver getInst] findITerm A] getNet]
    }
    dict set touched_nets [$port_net getName] 1
    set root [patch_net $ref]
    if {$old_driver eq ""} { error "eco: nothing drives $port in the start" }
    set old_net [odb::dbNet_create $block eco_old_[string map {[ _ ] _} $port]]
    $old_driver disconnect
    $old_driver connect $old_net
    foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $root
    sweep $old_net
}
puts "eco: [llength $eco_ports] outputs driven by the new logic, [llength $removed] cells of the start taken off"
set stream [open $build_dir/eco_removed.txt w]
puts $stream [join [lsort -dictionary $removed] \n]
close $stream

# Placement of the new cells
# Each new cell starts at the mean of the pins that it connects to, over a
# few rounds, so that a cone gathers between its leaves and its register

set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set position {}
foreach inst $new_cells { dict set position [$inst getName] "" }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$net eq $scan_enable} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $is_new [$other_inst getName]]} {
                    set point [dict get $position [$other_inst getName]]
                    if {$point eq ""} continue
                } else {
                    set point [pin_point $other]
                }
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    set point [dict get $position [$inst getName]]
    if {$point eq ""} { error "eco: no connection places [$inst getName]" }
    $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}

# Global placement of the new cells alone, from those points, with every
# start cell locked
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
foreach inst $tap_cells { $inst setPlacementStatus LOCKED }
if {$eco_global_placement} {
    global_placement -incremental -skip_io -density $place_density
}
foreach inst $tap_cells { $inst setPlacementStatus PLACED }

# Spare cells
# Clusters over the spine's standard cells, each with its own tie cell, so
# that a later fix changes metal only
source flow/txc_top/eco_spares.tcl

# Legalize the new cells alone
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
set distance 0.0
set farthest 0.0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] at_x at_y
    set moved [expr {(abs($at_x - $x) + abs($at_y - $y)) / double($dbu)}]
    set distance [expr {$distance + $moved}]
    set farthest [expr {max($farthest, $moved)}]
}
puts [format "eco: new cells legalized %.1f um from their aim on average, %.1f at most" \
    [expr {$distance / [llength $new_cells]}] $farthest]

# Clocks
# Each new register hangs on the nearest leaf of the tree that clocks the
# register of the start which shares its clock in the new netlist
source flow/txc_top/eco_clock.tcl

# Scan
source flow/txc_top/eco_scan.tcl

# Spares are held from here on, so that no repair takes them out
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# The scan enable buffers
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}

check_placement
report_design_area
