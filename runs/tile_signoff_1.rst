Tile sign-off pass
==================

A whole sign-off run of ``mma_tile`` on commit 5b660dd, from a clean
worktree of that commit with the tile's layout of tile_route_3 (the layout
stages' content stamps found nothing to redo), ended in::

   SIGNOFF PASS mma_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run before it, in the working tree, failed bench and gate-level
simulation only because the testbench's case files were rewritten while it
ran. The one before that failed gate-level simulation on the testbench's
check at the first clock edge (runs/top_function_1.rst). The layout was the
same in all three.

Lock reads N/A because the run stood outside the folder that holds the
locked limits; the limits themselves are included by the configuration.
The DRC deck ran on 36 of the die's 84 windows (its note), so the other
windows were not checked by it. Two mutants survived within the bars
(``wgt_valid_q`` of one PE stuck at 0, which the operand valid assertion
does not see at a port, and the tile's ``bypass_en_q`` inverted, which shows
only in the first cycle out of reset).

=================================  ==============  ============
figure                             limit           measured
=================================  ==============  ============
setup, func and shift, SS          0 ps            +12.4 ps
hold, func and shift, FF           0 ps            +7.3 ps
clock latency, mean, SS                            167.6 ps
clock skew                         100 ps          13.0 ps
port registers from the mean       30 ps           7.3 ps
clock slew, TT                     60 ps           27.3 ps
IR drop, VDD                       0.5%            0.16% (1.1 mV)
power, workload at TT                              9.2 mW
cells synthesized / placed         52,000 locked   25,934 / 27,879
utilization                        58% planned     60.2%
=================================  ==============  ============

The figures are in runs/signoff.csv, written by the run's ``--record``.
