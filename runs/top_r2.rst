Tile views and setup repair on global routes
============================================

From this run on, the top reads the tile's abstract and its SS and FF timing
views from the tile's view folder, so the tile pins are timed and repair sees
their loads. Three changes went in together.

In flow mode the paths from ``scan_enable`` get a setup multicycle of 10 and
a hold multicycle of 9. The enable changes only between patterns, while the
clock runs at the shift period of 10 ns, so the paths have ten core cycles.
The scan shift simulation holds it for whole patterns, and the testbench
property ``scan_enable_settles`` is to check that no rising edge of
``core_clk`` comes within 10 ns after it changes. The sign-off modes hold the
enable constant and are not changed.

No such property was ever written, and with the enable constant in both
sign-off modes nothing timed its paths until the shift mode left it free
(whole run eco_signoff_3, runs/eco_signoff_3.rst).

The command stage and both core reset synchronizers got a region by the
middle pins. The repair stage got setup repair at the global-route estimate,
followed by the incremental placement that already moved electrical repair
buffers out of the grid.

The incremental placement undid the repair. Setup repair brought the flow
mode from -223 ps to about -10 ps, and after the placement it read -390 ps.
The run ended at -244 ps, at three injection pins::

   u_tile_2_1/inject_row[1] (mma_tile)   834.26 1078.69 -244.43 (VIOLATED)
   u_tile_3_1/inject_row[1] (mma_tile)   793.65  972.66 -179.01 (VIOLATED)

==============================  =========  =========
figure                          top_r1     this run
==============================  =========  =========
WNS, func, SS, routes (ps)      -39        -244
TNS, func (ps)                  -193       -429
scan_enable, flow               -308       multicycle
overflow                        0          0
==============================  =========  =========

A trial on this database that legalized after each of two rounds of setup
repair, in place of the placement, reached +33 ps, which the next run takes
up.
