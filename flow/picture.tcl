set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# the supply grid would hide the cells
save_image -resolution 0.15 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_FILE)
