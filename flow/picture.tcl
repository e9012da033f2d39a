# Small picture of the placed layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
