# Abstract of a placed partition for the level above: its LEF, and its Liberty
# at one corner (CORNER), since a session with several corners loaded writes
# the slow clock-to-output into every view. It is taken after the clock tree:
# before it, the clock pin carries every register's clock load at once.

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
read_libs $macros $blocks $corner
read_db $build_dir/cts.odb

# The views leave out the port drivers, which the timing model would count
# into every arc. The level above brings its own.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/$design.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
