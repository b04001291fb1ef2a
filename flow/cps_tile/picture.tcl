# Picture of the routed cps_tile from its DEF
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# cells and signal wires, without fill and the power grid
save_image -resolution 0.4 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list {Instances/Physical/Fill cell} false] [file normalize $::env(IMAGE)]
