# Placement picture of a DEF, with the power grid left out.
# env: DEF, PLATFORM_DIR, IMAGE

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF)

save_image -width 1100 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
