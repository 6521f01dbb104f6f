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
