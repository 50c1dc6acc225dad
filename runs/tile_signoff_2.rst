Tile sign-off on the current testbench
======================================

A whole run of ``mma_tile`` from ``make signoff`` on a clean checkout of
commit 0460d25, with ``build/`` linked to an empty folder, so the tile was
rebuilt from synthesis. It repeats tile_signoff_1 on the testbench that has
the case for review finding R14 (commit b56581a), and on the abstract that
now carries each pin's antenna areas.

::

   SIGNOFF PASS mma_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The rebuilt tile is the same layout as tile_signoff_1: every recorded
figure is unchanged, so ``--record`` left runs/signoff.csv as it was.

=========================  ============  ================
figure                     limit         tile_signoff_2
=========================  ============  ================
setup, SS                  0 ps          +12.4 ps
hold, FF                   0 ps          +7.3 ps
clock skew                 100 ps        13.0 ps
port registers             30 ps         7.3 ps
IR drop                    0.5%          0.16%
power, workload at TT                    9.2 mW
lines / branches covered   90%           100% / 100%
mutants caught             85% / 70%     96.7% / 95.0%
=========================  ============  ================

Not judged: lock, because the clean checkout stood outside the folder that
holds the locked limits (the landing's CI runs the lock check); rebuilt,
since no released view was listed in the configuration at that commit; DRC
ran on 36 of the die's 84 windows.
