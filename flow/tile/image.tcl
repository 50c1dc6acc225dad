# Picture of the placed tile

source flow/tile/settings.tcl
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $build_dir/4_place.def

# cells, regions and pins, without nets and the grid
save_image -width 500 \
    -display_option {Nets/* false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M6 false} \
    -display_option {Instances/Physical/* false} \
    doc/images/mma_tile_placed.png
