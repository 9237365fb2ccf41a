set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram7_64x256} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF)

# cells, macros, pins and the clock nets, without the signal wires and the supply mesh that would hide them,
# and the spare cells highlighted
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible true
  foreach hidden {Nets/Signal Nets/Power Nets/Ground Instances/Physical/* Misc/* Tracks/* Heat\ Maps/* Rulers} {
    gui::set_display_controls $hidden visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1120.0}] $::env(IMAGE)
}
gui::show draw false
