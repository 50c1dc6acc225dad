Top placement on per-row configuration registers
=================================================

The RTL now keeps a register copy of the bypass and injection fields for
each tile row (``row_bypass_q``, ``row_strobe_q``, ``row_inject_*_q``), and
every unit and tile has a reset synchronizer of its own. The top was built
again from synthesis with the placement flow of top_r8 unchanged.

The injection pins were the worst ends of top_r8 (-40.2 ps). They now start
from the row copies, and at the global-route estimate they keep about
120 ps::

   scan_out[0] (output)                  470.00  456.58   13.42 (MET)
   scan_out[9] (output)                  470.00  435.78   34.22 (MET)
   u_load.load_ready$_SDFF_PP0_/D        946.71  888.51   58.20 (MET)
   u_tile_0_3/inject_bit[2] (mma_tile)   803.28  683.72  119.56 (MET)

The placement estimate still reads -234.6 ps at ``u_tile_1_0/inject_col[2]``,
because it prices the wire over the grid at the average layer, not at M7.
The global routes are the figure that the stages repair against.

==============================  =========  =========
figure                          top_r8     this run
==============================  =========  =========
WNS, func, SS, routes (ps)      -40.2      +13.4
TNS, func (ps)                  -185       0
WNS, flow, SS, routes (ps)      -47.5      +34.4
worst hold, FF, ideal (ps)      -0.5       -0.4
slew misses, flow, routes       18         24
overflow                        0          0
utilization                     53.6%      53.6%
channels (um)                   8.0-8.1    8.0-8.1
==============================  =========  =========

The 24 slew misses (worst 425 ps against 320 ps) are still on nets that
enter the grid, most of them the scan links from tile to tile, which the
tiles' own scan outputs drive along a channel. The reset synchronizers were
left to the placer. The recovery check from ``u_core_reset`` to the farthest
tile synchronizer keeps about 200 ps after the tree, so they were not moved
beside their tiles.
