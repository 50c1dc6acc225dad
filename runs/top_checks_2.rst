Own checks on the final top
===========================

The project's own checks ran on top_r10 with the ECO of commit ecddbb8 (the
layout that sign-off's subset run top_r10_eco read), with the tile of
tile_signoff_2, each from its script as the Makefile's ``checks`` target
runs it. Flat timing reads both netlists and each tile's SPEF.

::

   FLAT PASS SS        arrival_spread widest 9.3 ps, between u_tile_0_1 and u_tile_0_2 (limit 20)
   FLAT PASS FF        arrival_spread widest 16.8 ps, between u_tile_1_1 and u_tile_2_1 (limit 20)
   INSERTION PASS SS   insertion 536.4 ps, skew 62.2 ps over the flops (limits 595 and 100)
   INSERTION PASS FF   insertion 369.7 ps, skew 54.9 ps
   SCAN PASS khaki_mma, SCAN PASS mma_tile, VT PASS (tile 0.7%, top 9.0% SLVT)
   XCHECK PASS (four-state reset check), EXPECTED PASS: all 19 bad inputs were caught

Per instance, in ps (accumulate loop and operand hop at SS, and the worst
setup and hold of all paths inside the instance at SS and hold at FF):

============  =========  =========  =========  =========  =========
instance       accum SS     hop SS  inside SS    hold SS    hold FF
============  =========  =========  =========  =========  =========
u_tile_0_0         60.1      245.5       60.1       26.4        8.1
u_tile_0_1         60.1      245.5       60.1       26.4        8.1
u_tile_0_2         60.1      245.5       60.1       26.4        8.1
u_tile_0_3         60.1      245.5       60.1       26.4        8.1
u_tile_1_0         60.1      245.5       60.1       26.4        8.1
u_tile_1_1         60.1      245.5       60.1       26.4        8.1
u_tile_1_2         60.1      245.5       60.1       26.4        8.1
u_tile_1_3         60.1      245.5       60.1       26.4        8.1
u_tile_2_0         60.1      245.5       60.1       26.4        8.1
u_tile_2_1         60.1      245.5       60.1       26.4        8.1
u_tile_2_2         60.1      245.5       60.1       26.4        8.1
u_tile_2_3         60.1      245.5       60.1       26.4        8.1
u_tile_3_0         60.1      245.5       60.1       26.4        8.1
u_tile_3_1         60.1      245.5       60.1       26.4        8.1
u_tile_3_2         60.1      245.5       60.1       26.4        8.1
u_tile_3_3         60.1      245.5       60.1       26.4        8.1
============  =========  =========  =========  =========  =========

All 16 instances read the same, since each carries the tile's own layout
and its ports see the same budgets. Hold at the tile edges is at least
+4.8 ps at FF (u_tile_0_0 at the column feeder) and +61.6 ps at SS. Inside
the instances hold at FF is +8.1 ps in flat timing, where the tile's own run
reads +7.3 ps in shift mode, which flat timing does not run.

Not run on this layout: the Liberty check and the abstract check, whose
views were not rebuilt after the ECO (they passed on earlier builds in their
own development runs); the hand-off SDC check. The insertion check has no TT
corner. The same checks on the trial with wide wires (top_r10_wide, not
kept) read 12.6 and 19.4 ps of spread.
