# Picture of the routed cps_top from its DEF
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MEMORY_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEWS)/cps_tile.lef
read_def $::env(DEF)

# cells, macros and signal routes, without the power grid, fill and taps, at about one pixel a micron
save_image -resolution 0.8 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} [file normalize $::env(IMAGE)]
