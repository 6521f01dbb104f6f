set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PART_PICTURE_DEF)

# CLOCK GATES
# The 55 gates highlighted over the cells. Wires would cover them at this
# size.
select -type Inst -name *u_icg -highlight 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution $::env(PART_PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PART_PICTURE)
exit
