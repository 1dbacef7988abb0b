# txc_top clock tree

source flow/common.tcl
source flow/txc_top/setup.tcl
source flow/txc_top/latency.tcl

# Slow corner for setup, fast corner for hold
load_stage scan {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First-level gates
# Each gate of txc_clock_ctl stands in the spine beside the clock pin that it
# drives: a bank's pin, or the middle of the unit behind it. Its enable flop
# goes right beside it. Both are locked, so that the tree and the repairs
# build round them.
proc centre_of {insts} {
    set xs [lmap inst $insts { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }]
    set ys [lmap inst $insts { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Synthesis escapes the brackets in register names, so names are compared
# without their backslashes
proc find_register {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { return $inst }
    }
    return ""
}

set placed {}
for {set gate 0} {$gate < 9} {incr gate} {
    set icg [$block findInst "u_clock_ctl.g_gate\[$gate\].u_gate.u_icg"]
    set enable [find_register "u_clock_ctl.enable_q\\\[$gate\\\]*"]
    if {$icg eq "NULL" || $enable eq ""} {
        error "clock: gate $gate of txc_clock_ctl or its enable flop is missing"
    }
    if {$gate < 4} {
        lassign [beside_bank_pin u_bank$gate clk] x y
    } else {
        set loads {}
        foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $icg} { lappend loads [$iterm getInst] }
        }
        lassign [centre_of $loads] x y
    }
    set icg_height [lindex [master_size [[$icg getMaster] getName]] 1]
    $icg setLocation [expr {int($x)}] [expr {int($y)}]
    $enable setLocation [expr {int($x)}] [expr {int($y + $icg_height * $dbu)}]
    lappend placed [list "gate $gate" $icg $x $y] [list "gate $gate enable" $enable $x $y]
}

# Each bank's reset register stands beside the bank's reset pin
for {set bank 0} {$bank < 4} {incr bank} {
    set register [find_register "bank_rst_n\\\[$bank\\\]*"]
    if {$register eq ""} {
        error "clock: the reset register of u_bank$bank is missing"
    }
    lassign [beside_bank_pin u_bank$bank rst_n] x y
    $register setLocation [expr {int($x)}] [expr {int($y)}]
    lappend placed [list "u_bank$bank reset" $register $x $y]
}

foreach entry $placed {
    [lindex $entry 1] setPlacementStatus PLACED
}
detailed_placement
foreach entry $placed {
    lassign $entry what inst x y
    lassign [$inst getLocation] at_x at_y
    puts [format "clock: %s at (%.1f, %.1f), %.1f um from its aim" $what \
        [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] \
        [expr {(abs($at_x - $x) + abs($at_y - $y)) / $dbu}]]
    $inst setPlacementStatus LOCKED
}

# The tree is routed on M4 to M7, whose mean resistance is well under the
# platform's estimate for clock wires, so it is priced as M5
set_wire_rc -clock -layer M5

# Tree
# LVT buffers keep the insertion near the 200 ps that the top's budget
# allows, and the skew limit is the top's own 25 ps. The banks' clock pins are
# sinks of this tree, and their views carry the bank's own insertion, so the
# tree reaches them earlier than the top's flops, which it balances against
# the banks' registers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25

# The banks' clock pins sit among their other pins at the bank's edge, where
# the double spacing of the tree's rule left the first global route one track
# short, so the nets into them keep the plain rule
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    [[[$block findInst $bank] findITerm clk] getNet] setNonDefaultRule NULL
}

source flow/txc_top/scan_order.tcl

# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_tree_latency {SS FF} $build_dir/cts.tree.rpt

source flow/txc_top/eco.tcl
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_tree_latency {SS FF} $build_dir/cts.latency.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/cts.hold.rpt
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage cts
write_verilog $build_dir/cts.v
