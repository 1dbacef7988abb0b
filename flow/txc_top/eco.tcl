# txc_top repair round on a placed database

# Parasitics from placement, unless the caller has routes to estimate from
if {![info exists repair_parasitics]} {
    set repair_parasitics placement
}
estimate_parasitics -$repair_parasitics

# The scan enable is held by case analysis, so its net needs -case_ports to get a tree
repair_design -case_ports
repair_timing -setup -setup_margin 10

# Hold is repaired once the tree stands, at the fast corner. The SRAM inputs
# need about 50 ps of it, and the scan chains join flops back to back.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    repair_timing -hold -hold_margin 5
}
