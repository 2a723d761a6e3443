set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# whole die at 0.5 um a pixel, without supply nets and fill, so that the logic and signal wires show
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_OUTPUT)
