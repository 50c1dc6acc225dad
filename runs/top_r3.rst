Setup repair rounds with legalization
=====================================

Setup repair on global routes puts some of its buffers inside the tile grid,
where there are no rows. In this run the legalizer moves them to the nearest
row at the grid's edge, and a second round of global routing and repair
mends what the move cost. The worst slack at the global-route estimate came
to -14 ps, at one port::

   scan_out[0] (output)                  470.00  484.05  -14.05 (VIOLATED)

The tile's ``scan_out[0]`` pin of ``u_tile_0_3`` drives 18 fF of wire to the
first buffer at the east edge of the grid and takes 457 ps from the tile's
clock pin, which leaves 14 ps short of the 500 ps budget of the port. A third
round, tried on this database, reached +61 ps.

==============================  =========  =========
figure                          top_r2     this run
==============================  =========  =========
WNS, func, SS, routes (ps)      -244       -14
TNS, func (ps)                  -429       -14
slew misses, flow, routes       not read   17
overflow                        0          0
==============================  =========  =========

Seventeen pins broke the 320 ps slew limit at the global-route estimate, the
worst at ``u_tile_3_2/bypass_col[2]`` with 620 ps. All of them are on nets
that run into the grid.
