# txc_top scan chains and scan enable, on the placed top

source flow/common.tcl
source flow/txc_top/setup.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Chains
# Each chain is walked from its scan_out port back over the SI pins to where
# it starts: its scan_in port (chains 16 to 19), or the scan_out pin of the
# bank chain in front of it (chains 0 to 15), whose scan_in pin must be fed
# from the chain's own scan_in port.
set starts {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain < 16} {
        set bank [$block findInst u_bank[expr {$chain / 4}]]
        set net [[$bank findITerm scan_out\[[expr {$chain % 4}]\]] getNet]
    } else {
        set net [source_net [[$block findBTerm scan_in\[$chain\]] getNet]]
    }
    dict set starts $net $chain
}
set bank_chain_flops [expr {[regexp -all {\mSDFHx[0-9]} [read [open $block_netlist]]] / $block_chains}]
set chained {}
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
    set net [source_net [[$block findBTerm scan_out\[$chain\]] getNet]]
    set length 0
    while {![dict exists $starts $net]} {
        set flop ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} { set flop [$iterm getInst] }
        }
        if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} {
            error "scan: chain $chain stops at net [$net getName], which no scan flop drives"
        }
        if {[dict exists $chained [$flop getName]]} {
            error "scan: [$flop getName] is in chains [dict get $chained [$flop getName]] and $chain"
        }
        dict set chained [$flop getName] $chain
        incr length
        set net [source_net [[$flop findITerm SI] getNet]]
    }
    if {[dict get $starts $net] != $chain} {
        error "scan: scan_out\[$chain\] leads back to the start of chain [dict get $starts $net]"
    }
    if {$chain < 16} {
        set bank u_bank[expr {$chain / 4}]
        set pin scan_in\[[expr {$chain % 4}]\]
        set feed [source_net [[[$block findInst $bank] findITerm $pin] getNet]]
        if {[llength [$feed getBTerms]] == 0 || [[lindex [$feed getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
            error "scan: $bank/$pin is not fed from scan_in\[$chain\]"
        }
        lappend lengths [expr {$length + $bank_chain_flops}]
        puts "scan: chain $chain, $bank_chain_flops flops in $bank and $length in the top"
    } else {
        lappend lengths $length
        puts "scan: chain $chain, $length flops"
    }
}

set flops [instances_of SDFHx*]
if {[dict size $chained] != [llength $flops]} {
    error "scan: [llength $flops] scan flops, of which [dict size $chained] are on the chains"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan: 20 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {$spread > 4} {
    error "scan: the chains differ by $spread flops"
}

# Both synchronizer stages have an asynchronous clear, so they must be plain
# flops outside every chain
foreach inst [$block getInsts] {
    if {[string match u_reset_sync.* [$inst getName]] && [string match *DFF* [[$inst getMaster] getName]]} {
        if {[dict exists $chained [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
            error "scan: reset synchronizer stage [$inst getName] is a scan flop"
        }
        puts "scan: [$inst getName] ([[$inst getMaster] getName]) stays out of the chains"
    }
}

# Scan enable tree
# The scan enable is held by case analysis in functional mode, but switches
# in shift mode: its tree is built with the case lifted, as a switching net
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

set depth 0
set widest 0
set net [[$block findBTerm scan_en] getNet]
set level [list $net]
while {[llength $level]} {
    incr depth
    set next {}
    foreach net $level {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    set level $next
}
puts "scan: scan_en tree of $depth levels, at most $widest pins on a net"

# Reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage scan
write_verilog $build_dir/scan.v
