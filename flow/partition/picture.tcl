set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PART_PICTURE_DEF)

# The supply grid covers the cells at this size, so it is left out. Signal
# wires are shown only once the design is routed.
save_image -width $::env(PART_PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $::env(PART_PICTURE_NETS)] \
    -display_option [list Nets/Clock $::env(PART_PICTURE_NETS)] \
    $::env(PART_PICTURE)
