# txc_top repair round on a placed database

# Parasitics from placement, unless the caller has routes to estimate from
if {![info exists repair_parasitics]} {
    set repair_parasitics placement
}
estimate_parasitics -$repair_parasitics

# The scan enable is held by case analysis in functional mode, but switches
# in shift mode, where sign-off holds its tree to the slew limits too. Its
# tree is repaired with the case lifted, as a switching net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

# Hold is repaired once the tree stands, at the fast corner. The SRAM inputs
# need about 50 ps of it, and the scan chains join flops back to back. The
# repair aims at 8 ps: aiming at 5 ps on the global routes left an input
# port path (ctl_wdata[2]) with 2.6 ps at sign-off, where the extracted
# wires took 2.4 ps of it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # The kit's delay cells HB1xp67 to HB4xp67 give up to twice a BUFx2's
    # delay for at most 1.4 times its area, and are free for hold repair alone
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 8
    # A delay cell can be too weak for its load, such as a register file's
    # write data pin: the slew and load repair follows, with the delay cells
    # still free, and hold repair again behind it
    repair_design
    repair_timing -hold -hold_margin 8
    set_dont_use $delay_cells
}
