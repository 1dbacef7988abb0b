# txc_bank repair round on a placed database

# Port buffers
# Every port that switches needs its own buffer at sign-off, and setup repair
# once folded the buffer of fill_data[78] into an inverter of the logic
# behind it, so the port buffers are kept as they are
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells [lsort -unique $port_buffers]]

estimate_parasitics -placement

# The scan enable is held by case analysis, so its net needs the repair that
# takes such ports in too, to get a tree
repair_design_held_ports
repair_timing -setup -setup_margin 10

# Hold is repaired once the tree stands, at the fast corner. The SRAM inputs
# need about 50 ps of it, and the scan chains join flops back to back.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    repair_timing -hold -hold_margin 5
}
