set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PART_PLACE)/5_dpl.def

# The supply grid covers the cells at this size, so it is left out.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PART_PLACE)/partition_placed.png
