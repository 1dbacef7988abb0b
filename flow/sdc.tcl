# Constraints of one mode (MODE) as the timer reads them on a level's final
# layout at one corner (CORNER), and the mean clock arrival at its registers

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_libs $macros $blocks $corner
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
read_spef $build_dir/$design.$corner.spef

# The port delays come out with a reference pin, a register nearest the mean
# clock arrival, which scripts/resolve_sdc.py turns into plain numbers
set out_dir $build_dir/sdc
file mkdir $out_dir
write_sdc -digits 3 $out_dir/$mode.$corner.sdc

set arrival [mean_clock_arrival clk]
set out [open $out_dir/$mode.$corner.arrival w]
puts $out [format "%.3f" $arrival]
close $out
puts [format "mean clock arrival at the registers, %s %s: %.3f ps" $mode $corner $arrival]
