# Buffers that the layout steps added to a level, by class, with the hold
# buffers by where their chains start and what they feed, and the timing
# buffers by the modules that they join. Run by 'make buffer-report-top' on a
# saved stage (DB); the report goes to standard output.
#
# The classes go by the names that the repairs give their cells: hold*
# (hold repair), load_slew*, wire* and max_length* (slew, load and wire
# length repair), rebuffer* and split* (setup repair); input* and output*
# are the port buffers. Clock tree cells are not counted.

read_db $::env(DB)
set block [ord::get_db_block]

proc class_of {name} {
    switch -regexp -- $name {
        {^hold\d+$} { return hold }
        {^(load_slew|wire|max_length)\d+$} { return slew }
        {^(rebuffer|split)\d+$} { return timing }
        {^(input|output)\d+$} { return port }
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
array set count {hold 0 slew 0 timing 0 port 0}
array set area {hold 0.0 slew 0.0 timing 0.0 port 0.0}
array set masters {}
array set named {}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set master_name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
    set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $a}]
    set class [class_of [$inst getName]]
    if {$class eq ""} continue
    set prefix [regsub {\d+$} [$inst getName] {}]
    if {![info exists named($prefix)]} { set named($prefix) 0 }
    incr named($prefix)
    incr count($class)
    set area($class) [expr {$area($class) + $a}]
    set kind "$class [regsub {_ASAP7_75t_\w+$} $master_name {}]"
    if {![info exists masters($kind)]} { set masters($kind) 0 }
    incr masters($kind)
}
puts [format "logic cells %d, %.1f um2 (fill, decap and taps left out)" $cells $cell_area]
foreach class {hold slew timing} {
    puts [format "%-7s buffers %6d, %8.1f um2" $class $count($class) $area($class)]
}
puts [format "added   buffers %6d (hold, slew and timing)" [expr {$count(hold) + $count(slew) + $count(timing)}]]
puts -nonewline "by name:"
foreach prefix [lsort [array names named]] { puts -nonewline " $prefix $named($prefix)" }
puts ""
puts [format "port    buffers %6d, %8.1f um2" $count(port) $area(port)]
puts "\ncells of each class"
foreach kind [lsort [array names masters]] { puts [format "  %-22s %6d" $kind $masters($kind)] }

# Hold chains: from the driver in front of the first hold buffer to the pins
# behind the last
proc is_hold {inst} { expr {[class_of [$inst getName]] eq "hold"} }
proc start_of {net} {
    if {[llength [$net getBTerms]]} { return port }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[class_of [$inst getName]] eq "port"} { return port }
        if {[string match fake* $master]} { return sram }
        if {[[$inst getMaster] isBlock]} { return bank }
        if {[string match SDFH* $master]} { return flop }
        return logic
    }
    return none
}
proc end_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fake* $master]} { return sram }
    if {[[$inst getMaster] isBlock]} { return bank }
    if {[string match SDFH* $master]} { return "flop $pin" }
    return logic
}
array set chains {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set head 0 }
    }
    if {!$head} continue
    set size 0
    set ends {}
    set todo [list $inst]
    while {[llength $todo]} {
        set current [lindex $todo 0]
        set todo [lrange $todo 1 end]
        incr size
        foreach iterm [[[$current findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_hold [$iterm getInst]]} { lappend todo [$iterm getInst] } else { lappend ends [end_of $iterm] }
        }
        foreach bterm [[[$current findITerm Y] getNet] getBTerms] { lappend ends port }
    }
    set key "[start_of $input] -> [join [lsort -unique $ends] {, }]"
    if {![info exists chains($key)]} { set chains($key) {0 0} }
    lassign $chains($key) n b
    set chains($key) [list [expr {$n + 1}] [expr {$b + $size}]]
}
puts "\nhold chains by start and end"
puts [format "  %-36s %7s %8s" "start -> ends" chains buffers]
foreach key [lsort [array names chains]] {
    puts [format "  %-36s %7d %8d" $key {*}$chains($key)]
}
