# Picture of the routed txc_bank from its DEF, in openroad (the router draws none)

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# The supply straps would cover the signal wires
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
