# Pictures of the placed and the routed tile

source flow/tile/settings.tcl
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set stage $::env(IMAGE_STAGE)

if {$stage eq "placed"} {
    # cells, regions and pins, without nets and the grid
    read_def $build_dir/4_place.def
    save_image -width 500 \
        -display_option {Nets/* false} \
        -display_option {Layers/M1 false} \
        -display_option {Layers/M2 false} \
        -display_option {Layers/M6 false} \
        -display_option {Instances/Physical/* false} \
        doc/images/mma_tile_placed.png
} else {
    # regions and the routed clock tree; the signal wires cover the whole die
    read_def $build_dir/6_final.def
    save_image -width 500 \
        -display_option {Instances/* false} \
        -display_option {Nets/* false} \
        -display_option {Nets/Clock true} \
        doc/images/mma_tile_routed.png
}
