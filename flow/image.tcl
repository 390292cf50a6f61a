set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# cells and blocks only, wires and grid left out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
