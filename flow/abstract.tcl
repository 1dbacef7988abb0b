# Abstract of a partition for the level above: its LEF, and its Liberty at one
# corner (CORNER), since a session with several corners loaded writes the slow
# clock-to-output into every view. ABSTRACT_FROM names the stage (final by
# default, or cts for early work at the top): before the tree, the clock pin
# carries every register's clock load at once.

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# A level whose layout steps read budget views of its blocks is described
# by the real ones
if {[info exists bank_views]} {
    set blocks [list $bank_views]
}

set corner $::env(CORNER)
set stage cts
if {[info exists ::env(ABSTRACT_FROM)]} {
    set stage $::env(ABSTRACT_FROM)
}
read_libs $macros $blocks $corner
read_db $build_dir/$stage.odb

# The views leave out the port drivers, the clock's above all, which the
# timing model would count into every arc. The level above brings its own.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/$design.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
