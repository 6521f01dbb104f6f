set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_PART_LEF)
read_def $::env(TOP_FINAL_DIR)/palila_ttd.def

# The power grid would hide the wires.
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(TOP_FINAL_DIR)/top_routed.png

# NORTH STRIP
# A close view of the first partition's readout pins, their port buffers in
# the north rows and the ports above them.
set part [[ord::get_db_block] findInst u_part0]
set box [$part getBBox]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [expr {[$box xMin] + 20000}] [expr {[$box yMax] - 6000}] \
  [expr {[$box xMin] + 50000}] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.02 {*}$hidden $::env(TOP_FINAL_DIR)/top_north_strip.png
