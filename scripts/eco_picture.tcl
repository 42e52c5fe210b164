set pnr_dir $::env(PNR_DIR)
set picture $::env(PICTURE)
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram7_64x21 fakeram7_256x32 fakeram_256x64} {
    read_lef $kit_lef/$master.lef
}
read_def $pnr_dir/6_final.def

# ECO PICTURE
# The nets that the ECO drew or redrew and the spares that it used,
# highlighted over the cells around them. Selection needs the GUI, which
# make starts offscreen.
foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 0
}
foreach name $::env(PICTURE_CELLS) {
    select -type Inst -name $name -highlight 1
}
save_image -width 900 -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    $picture
