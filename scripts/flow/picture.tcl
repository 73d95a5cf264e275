source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $platform_dir/tech.lef
foreach flavor $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply nets would cover the cells.
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_FILE)
