source $::env(FLOW_SETTINGS)
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $macro_lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)
# cells and macros, without the grid
save_image -resolution 0.2 -display_option {Layers/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_FILE)
