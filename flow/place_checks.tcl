# Checks that stop the flow after placement: every endpoint timed, every
# macro legal, every supply pin connected. Unmatched constraints are caught
# in the stage's log (see the make fragment).

proc fail_stage {message} {
    puts "PLACE CHECK FAIL: $message"
    exit 1
}

# Unconstrained endpoints and unclocked registers
set setup_report $build_dir/place.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report_file [open $setup_report]
set setup_text [string trim [read $report_file]]
close $report_file
if {$setup_text ne ""} {
    fail_stage "check_setup found gaps in the constraints, see $setup_report"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail_stage "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail_stage "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail_stage "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    fail_stage "$open_supplies supply pins are unconnected"
}
puts "place checks: constraints, [llength $macros] macros and supply pins clean"
