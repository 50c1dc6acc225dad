Top placement on per-unit reset synchronizers
=============================================

The RTL changed twice after top_r5. ``cmd_ready`` is now held low until the
command stage is out of reset, and every unit and tile takes the core reset
through a reset synchronizer of its own (``g_unit_reset``, ``g_tile_reset``)
in place of the two staged flops. This record covers the three runs that
followed.

On the first change (top_r6) the timing-driven placement pulled the command
stage into the north strip, past its inclusive region, and the command inputs
missed their 550 ps input delay::

   u_cmd_stage.entry[0][51]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  947.40 1087.74 -140.33 (VIOLATED)

The command region is now a fence. On the second change (top_r7) the run
reached +8.8 ps, but the floorplan check found ten command stage flops whose
scan enable it could not trace to the port. Their branches of the
``scan_enable`` tree held 66 buffers in a row, more than the check follows.
Keeping the enable nets from repair in the rounds (top_r7_trial) did not
shorten them and cost 33 ps. The repair stage now removes the enable tree
before the rounds and lets electrical repair build it afresh, 26 buffers
deep at most (top_r8). That run is the top's current placement::

   u_tile_3_0/inject_col[2] (mma_tile)   815.54  855.76  -40.22 (VIOLATED)
   u_tile_1_1/inject_col[2] (mma_tile)   809.97  847.82  -37.84 (VIOLATED)
   scan_out[9] (output)                  470.00  505.48  -35.48 (VIOLATED)

A fourth repair round gave -41.8 ps and was not kept.

==============================  =========  =========  =========  =========
figure                          top_r5     top_r6     top_r7     top_r8
==============================  =========  =========  =========  =========
WNS, func, SS, routes (ps)      +42.7      -140.3     +8.8       -40.2
TNS, func (ps)                  0          -5,260     0          -185
WNS, flow, SS, routes (ps)      +47.0      not read   +11.5      -47.5
slew misses, flow, routes       11         not read   16         18
overflow                        0          0          0          0
utilization                     53.5%      53.6%      53.6%      53.6%
SLVT share                      6.0%       6.2%       6.0%       7.8%
==============================  =========  =========  =========  =========

The worst ends are the injection pins of the tiles, which all hang on one
tree from ``u_config`` in the north-east strip, and run up to 150 um into
the grid where no buffer can stand. Their slack moves by 50 ps from run to
run. A register stage for the injection fields and strobes of each tile row,
beside that row in the west or east strip, would take them off the long
tree. The bypass fields are the same kind of path (-20 ps in flow mode at
``u_tile_2_1/bypass_col[1]``).

Hop slack at the tile boundaries with ideal clocks, and after the tree of
top_r8_cts with propagated clocks:

=====================================  ===========  ===========  ===========  ===========
hop                                    setup, SS    hold, FF     setup, SS    hold, FF
                                       ideal (ps)   ideal (ps)   tree (ps)    tree (ps)
=====================================  ===========  ===========  ===========  ===========
row feeder to column 0                 +561         +73          +457         +33
column feeder to row 0                 +586         +73          +496         +22
tile to tile, west to east             +405         +98          +284         +18
tile to tile, north to south           +430         +105         +283         +57
east column to the collector           +503         +55          +380         +37
=====================================  ===========  ===========  ===========  ===========

The tree itself still misses its limits (top_r8_cts): 846 to 906 ps from the
port to the top's flops against 595 ps, and 68 ps between adjacent tiles
against the 20 ps planned. With it, setup fails by 132 ps at the injection
pins and hold passes at FF (+0.8 ps) after 230 hold buffers.

The floorplan check fails two items that lie outside the layout scripts. It
counts the 48 new synchronizer flops and ``u_port_reset`` as flops without
scan, since it exempts only ``u_core_reset`` and ``u_ring_reset``, and it
stops tracing a chain after six repeaters, which the repaired scan links
exceed. With both lifted in a private copy, every chain traced in full
(10,835 flops in 13 chains), and every scan enable traced to its port.
Neither detailed routing nor sign-off has run.
