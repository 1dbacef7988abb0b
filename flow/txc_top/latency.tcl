# Clock arrival at the top's registers, SRAMs and banks

# A point in the spine beside one of a bank's pins
proc beside_bank_pin {bank_name pin_name} {
    global block dbu
    set bank [$block findInst $bank_name]
    set box [[$bank findITerm $pin_name] getBBox]
    set step [expr {[$bank getOrient] eq "R0" ? 1 : -1}]
    list [expr {([$box xMin] + [$box xMax]) / 2 + $step * 2 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Midpoint of the early and late rising arrival at a pin, in ps
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Clock tree delay inside the bank by its Liberty, at the slew at its pin.
# The view gives it as min_clock_tree_path and max_clock_tree_path tables.
proc bank_insertion {lib_file slew} {
    set text [read [open $lib_file]]
    set slews {0 5 10 20 40 80 160 320}
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[^\"\]+)\"" $text -> values
        set values [split $values ,]
        set index 0
        while {$index < 6 && [lindex $slews [expr {$index + 1}]] < $slew} { incr index }
        set low [lindex $slews $index]
        set high [lindex $slews [expr {$index + 1}]]
        set share [expr {min(1.0, max(0.0, ($slew - $low) / double($high - $low)))}]
        set total [expr {$total + [lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}]
    }
    return [expr {$total / 2}]
}

# The top's own registers, without macros and clock gates
proc top_registers {} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        if {[string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
        lappend registers $pin
    }
    return $registers
}

# Mean, earliest and latest arrival at the registers, and for each bank the
# arrival at its pin and at its own registers behind it
proc tree_latency {scene registers} {
    global blocks
    set times {}
    foreach pin $registers {
        set time [rise_arrival $pin $scene]
        if {$time ne ""} { lappend times $time }
    }
    set found [dict create count [llength $times] mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        low [tcl::mathfunc::min {*}$times] high [tcl::mathfunc::max {*}$times]]
    set lib_file [dict get [lindex $blocks 0] $scene]
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        set pin [get_pins $bank/clk]
        set at [rise_arrival $pin $scene]
        set inside [bank_insertion $lib_file [get_property $pin slew_max]]
        dict set found $bank [list $at $inside [expr {$at + $inside - [dict get $found mean]}]]
    }
    return $found
}

# One line a corner for the registers and the SRAM clock pins, and one for
# each bank
proc report_tree_latency {scenes {file ""}} {
    set lines {}
    set registers [top_registers]
    set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name == clk"]
    foreach scene $scenes {
        set found [tree_latency $scene $registers]
        lappend lines [format "latency %s: %d registers, mean %.1f, %.1f to %.1f, skew %.1f ps" $scene \
            [dict get $found count] [dict get $found mean] [dict get $found low] [dict get $found high] \
            [expr {[dict get $found high] - [dict get $found low]}]]
        set sram_times [lmap pin $srams { rise_arrival $pin $scene }]
        lappend lines [format "latency %s: SRAM clock pins %.1f to %.1f ps" $scene \
            [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
        foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
            lassign [dict get $found $bank] at inside offset
            lappend lines [format "latency %s: %s pin %.1f, inside %.1f, registers %.1f, %+.1f ps from the top's mean" \
                $scene $bank $at $inside [expr {$at + $inside}] $offset]
        }
    }
    foreach line $lines { puts $line }
    if {$file ne ""} {
        set out [open $file w]
        puts $out [join $lines \n]
        close $out
    }
}
