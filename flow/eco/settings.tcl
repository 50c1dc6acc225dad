# Settings of the release 1.1 ECO

# Leaf driver of u_tile_3_1, one size up, for the clock spread to its
# neighbours (runs/eco_1.rst)
set eco_resize {clk_tile_3_1 BUFx16f_ASAP7_75t_L}

# Hold margin on the touched ends before routing, over the ECO's own, for
# the placement estimate's error, in ps
set eco_estimate_margin 5
