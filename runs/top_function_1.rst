First function runs of the top: bench, mutants and gate-level simulation
=======================================================================

The first whole bench run of ``khaki_mma`` (``signoff run --only
lock,design,bench``) failed every run at its first ring read. The ring
node's own unit bench passed, so the node was traced inside the full
testbench. The testbench set the ring inputs at the rising edge, and the
simulator let some of the node's flops see the new byte and some the old
one, so the node took the header of a request as its own and forwarded the
rest. Ring inputs now reach the pins 100 ps after the sending task sets
them, and with that 11 of 12 runs passed::

   OPEN  bench        15 of 16 items passed, 150 s
         fail run/test=reset: BENCH FAIL host stuck: 0 commands, 35 beats, 1 unloads left

The reset run found a real fault. The port reset synchronizer can release a
cycle before the unit resets, and a command taken in that cycle was lost in
the command stage, which was still in reset. ``cmd_ready`` now waits for the
stage itself. A second finding of the same run was the testbench's own
bound on when an answer overtaken by a core reset must be an error, which
the interface specification now states (6 ring cycles).

Mutants then passed their bars on the first try, in 728 s::

   PASS  mutants      2 of 2 items passed, 728 s
         note: survivor 0 (all): rtl/mma_tile.sv:211: u_tile_2_3.skip_west[2] stuck at 0 ...
         note: survivor 11 (all): rtl/mma_col_feeder.sv:32: ... residue ... stuck at 0 ...
         note: survivor 19 (all): rtl/mma_tile.sv:264: 'inject_physical == 4'(p)' stuck at 0 ...

Eight survived. Each gets a better test: a bypassed column in every tile,
an error-log check at the end of every run, injection into every tile, and
two arms in flight at once.

Gate-level simulation of the tile failed twice before it passed. First every
run stopped at 1 ns on an assertion of the configuration block, because the
reset distribution flops held random values for two cycles after power-up
and the units ran before the reset reached them. Each unit and tile now has
its own reset synchronizer stage, which clears at once. Then the runs that
start from all ones failed at the first edge, where the testbench judged
``ring_out_valid`` and ``cmd_ready`` before the reset had acted; the
testbench now judges from the second edge::

   PASS  gatesim      24 of 24 items passed, 283 s

==============================  ==========  ==========
figure                          first run   last run
==============================  ==========  ==========
bench runs passing              0 of 12     12 of 12
bench time, all runs            122 s       46 s
gate-level runs passing (tile)  0 of 24     24 of 24
mutant survivors                not run     8 (bars met)
==============================  ==========  ==========

The bench time fell by half when the tile's clock gates went from one per
PE register group to one per column and stage (3,500 gated clocks to 600),
which took three quarters of the simulator's time. It is still above the 40 s
that the sign-off command advises.
