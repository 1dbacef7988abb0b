# Parasitics of a level's final layout at one corner (CORNER), for the views

source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set corner $::env(CORNER)
read_db $build_dir/final.odb

# The kit's rules hold a single model, so every corner gets the same
# extraction. The file per corner keeps the views named as sign-off's are.
set model_index [dict get {SS 0 TT 0 FF 0} $corner]
define_process_corner -ext_model_index $model_index X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$design.$corner.spef
