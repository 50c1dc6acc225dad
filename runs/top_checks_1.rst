Own checks on the first routed top
==================================

The project's own checks ran on the first routed top (top_r9_cts layout,
build/top/6_final of 01:40, before any ECO) with the signed-off tile
(tile_signoff_1). Flat timing reads both netlists and each tile's SPEF by
``read_spef -path``.

Flat timing, per instance (requirement item 10)::

   PASS accumulate/u_tile_0_0   setup slack 60.1 ps over 1224 endpoints     (SS; the same in all 16)
   PASS operand/u_tile_1_2      setup slack 231.6 ps over 864 endpoints     (SS; 245.5 ps in the other 15)
   PASS hold/u_tile_1_3/east    hold slack 22.2 ps at the edge with the collector   (FF, worst of 36 edges)
   FAIL arrival_spread          widest 38.9 ps, between u_tile_1_1 and u_tile_2_1, over 16 tiles (limit 20)

Clock insertion and skew at SS::

   PASS insertion   556.7 ps at u_row_feeder.g_stage[5].g_lane[11].data[1]/CLK, over 97495 flops, 86640 of them in tiles (limit 595)
   FAIL skew        107.5 ps, from 449.2 ps at u_tile_3_3/.../acc_res_q[1]/CLK (limit 100)

The tree's two halves meet at the south edge of tile row 1 and the north
edge of row 2, and the north half's long trunk up the middle channel comes
about 37 ps later than the south half's turned wire, so rows 1 and 2 are
35 to 39 ps apart while rows within one half are 0.3 to 25 ps apart. That
spread is also most of the 107.5 ps of skew. Every hop across that seam
still holds at FF with at least 92 ps, since each tile carries its own hold
delay on its inputs; the 20 ps is the budget of the specification's clock
plan rather than a timing failure, and the fix is to lengthen the south
half's turned wire by the difference.

=====================================  =========  ===================
check                                  limit      first routed top
=====================================  =========  ===================
accumulate loop, worst instance, SS    0 ps       +60.1 ps
operand hop, worst instance, SS        0 ps       +231.6 ps
hold at tile edges, worst, FF          0 ps       +22.2 ps
arrival spread, adjacent tiles         20 ps      38.9 ps (missed)
insertion, port to any flop, SS        595 ps     556.7 ps
skew over all flops, SS                100 ps     107.5 ps (missed)
SLVT share, tile / top                 35%        0.7% / 7.3%
scan shift, all 13 chains              pass       pass (10,832 flops in the longest)
=====================================  =========  ===================

Not run on this layout: the four-state reset check reads the RTL and passed
on it; the insertion check at FF.
