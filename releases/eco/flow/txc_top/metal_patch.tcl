# txc_top metal-only patch on release 1.2's routed top: the spares' new
# connections, and the nets that they touch without their wires

source flow/common.tcl
source flow/txc_top/setup.tcl

set ::clock_tree_built 1
load_stage start {SS FF}
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

source $build_dir/patch.tcl

foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal patch: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength [$block getInsts]] != $cells_before} { error "metal patch: the cell count changed" }
puts "metal patch: [llength $patch_nets] nets to route, [llength $patch_spares] spares taken"
save_stage patch
