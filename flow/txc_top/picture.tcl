# Picture of a txc_top layout from its DEF, in openroad (the router draws none)

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef [file dirname $::env(BUILD_DIR)]/txc_bank/txc_bank.lef
read_def $::env(DEF)

# Supply nets would cover the cells, so they stay out of the picture
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(VIEW) eq "placed"} {
    lappend options -display_option {Layers/* false} -display_option {Instances/* true}
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PICTURE)
