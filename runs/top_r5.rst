Electrical and setup repair in each round
=========================================

Each of the three repair rounds after placement now routes globally, repairs
slew and load, repairs setup and legalizes. This is the placement that the
top keeps, and the main build folder repeats it to the picosecond.

At the global-route estimate no end fails at SS in either mode::

   worst slack max 42.7     (func)
   worst slack max 47.0     (flow)
   tns max 0.0

Hop slack at the tile boundaries, with ideal clocks and the tiles' views:

========================================  ==============  ============
hop                                       setup, SS (ps)  hold, FF (ps)
========================================  ==============  ============
row feeder to column 0 of each tile row   +632 to +670    +74
column feeder to row 0 of each column     +628 to +639    +72
tile to tile, west to east                +504            +93
tile to tile, north to south              +486            +97
east column to the collector              +469 to +524    +50
========================================  ==============  ============

The hold figures are before the tree and say little about the arrival spread
that the tree will leave.

==============================  =========  =========
figure                          top_r4     this run
==============================  =========  =========
WNS, func, SS, routes (ps)      +7         +42.7
TNS, func (ps)                  0          0
WNS, flow, SS, routes (ps)      not read   +47.0
slew misses, flow, routes       12         11
overflow                        0          0
utilization                     53.5%      53.5%
channels (um)                   8.0-8.1    8.0-8.1
SLVT share                      5.2%       6.0%
==============================  =========  =========

Eleven pins still break the slew limit of 320 ps (worst 395 ps), all on nets
that enter the grid, where no buffer can stand. Four of them are the scan
links from tile to tile in rows 1 and 2, which the tiles' own scan outputs
drive along 118 um of channel::

   u_tile_1_2/scan_in[0]                 319.91  366.88  -46.97 (VIOLATED)
   u_tile_1_1/scan_out[0]                320.00  348.24  -28.24 (VIOLATED)

A buffer at each tile's scan output, or narrow rows in the channels, would
mend them. Neither detailed routing nor sign-off has run on this database.
