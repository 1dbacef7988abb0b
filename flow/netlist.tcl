# The synthesized netlist as the first database of a level

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lefs $macros $blocks
read_libs $macros $blocks
read_verilog $build_dir/synth.v
link_design $design
write_db $build_dir/synth.odb
