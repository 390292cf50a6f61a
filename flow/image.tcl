set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [split $::env(IMAGE_LEFS)] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# the picture shows cells and blocks: the grid's wires would cover them, and this session is not saved
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
