Release 1.1 ECO on the routed 1.0 top
=====================================

The ECO adds the result slot to ``ERROR_LOG`` on the routed and ECO'd 1.0 top
(``build/top/6_final.odb`` of the 1.0 flow, layout of commit 8e3fab4), by
``flow/eco/eco.tcl`` on the logical change of ``flow/eco/derive.py``. The
tile is not touched. The figures below come from the development build of
commit f3b7abe, in which the 1.0 top and tile were those of the release run
release_1, and from sign-off runs with ``--only`` on it. The whole run
eco_signoff_1 (runs/eco_signoff_1.rst) built the same layout from a clean
checkout and signed it off.

Logical change
--------------

The patched RTL, synthesized with the 1.0 script, has 15 registers that the
1.0 netlist lacks (12 ``mismatch_slot``, 3 ``err_slot``), and three whose
next state reads them (``u_config.ring_rdata[9]`` to ``[11]``). The 96 gates
of their cones come down to 41 new ones, since 55 have a released gate of the
same function on the same nets (mostly the inverters after the flops' QN).

================================  =========  ================================================
item                              count      cells
================================  =========  ================================================
new flops                         15         SDFHx1, on 4 leaves of the ungated tree
new gates                         41         AO/OA muxes of the read path, inverters, decode
repair buffers on touched nets    10         BUFx2 along the 300 um from the collector to the
                                             configuration block (4 new gates were resized)
hold buffers                      0          no touched end under 8 ps at placement
removed                           12         the 1.0 read mux of bits 11:9 (nine gates in
                                             ``u_config`` and three of its repair buffers)
resized                           1          ``clk_tile_3_1``, BUFx12f to BUFx16f
fillers taken out / put back      364 / 7    8
nets routed again                 156        of 59,554 (sign-off counts 176 rerouted)
================================  =========  ================================================

Sign-off's frozen check reads 66 cells added (limit 112, twice the logical
change), 12 removed (the named mux), 1 resized and 0 moved, with ports,
pins, pin order, outline and placement kept. The router left no marker, and
the incremental detailed route took 3 s.

The 15 flops joined chain 11 after ``u_unload.ul_reads_done``, which grew
from 2,701 to 2,716 flops and no longer inverts; the scan shift simulation
passes through all 13 chains.

Leaf driver of u_tile_3_1
-------------------------

In 1.0, ``u_tile_3_1`` takes its clock 18.9 ps after ``u_tile_2_1`` at SS.
Three builds of the ECO, each timed by the flat timing check at SS and FF:

==========  ==============================  ==============================
leaf        SS: u_tile_3_1, widest spread   FF: u_tile_3_1, widest spread
==========  ==============================  ==============================
BUFx12f     551.1 ps, 18.9 ps               382.0 ps, 17.7 ps
BUFx16f     547.2 ps, 14.2 ps               379.3 ps, 14.1 ps
BUFx24      551.9 ps, 19.0 ps               383.0 ps, 17.8 ps
==========  ==============================  ==============================

BUFx16f is kept. The larger BUFx24 loads the south-west node so much that
the tile gets its clock later, not earlier.

Before and after
----------------

The 1.0 column is the whole run top_signoff_6 (and release_1, which read the
same), the 1.1 column the ECO's development build: sign-off's slack and
electrical checks, and the project's own checks run as ``make -k checks
CHECK_LEVEL=eco`` does.

==================================  ====================  ====================
figure                              1.0                   1.1 ECO
==================================  ====================  ====================
setup, func, SS                     +21.3 ps              +21.5 ps
hold, func, FF                      +3.1 ps               +3.1 ps
hold, func, SS                      +20.7 ps              +20.5 ps
setup, shift, SS                    +418.8 ps             +400.0 ps
worst slew, SS / FF                 230.7 / 233.8 ps      230.7 / 233.8 ps
widest adjacent spread, SS / FF     18.9 / 17.7 ps        14.2 / 14.1 ps
insertion, SS / FF                  562.7 / 393.2 ps      558.7 / 390.6 ps
skew over the flops, SS / FF        78.4 / 72.7 ps        74.4 / 70.1 ps
worst glitch, SS / FF               0.214 / 0.235         0.214 / 0.235
glitch on clk_tile_3_1_out, SS/FF   0.176 / 0.191         0.100 / 0.111
glitch on clk_south_west_out        0.157 / 0.108         0.170 / 0.113
tile edges, setup SS / hold FF      +350.9 / +21.8 ps     +351.2 / +21.8 ps
==================================  ====================  ====================

The worst setup and hold paths are the released ones (``load_valid`` into
``u_load.load_ready`` and a collector slot into ``u_res_buf_0``). The shift
mode's setup moved to ``u_ring.ring_addr[7]`` into
``u_config.inject_strobe[9]``, 400.0 ps. The worst glitch nets are untouched
released nets (``clk_tile_2_2_out`` at SS and a column feeder clock net at
FF), so the ECO leaves that margin as it was.

The earlier clock to ``u_tile_3_1`` costs the hops into it a few ps of setup
and the hop out of it a few ps of hold, far from any limit:

=========================  ======================  ======================
edge of u_tile_3_1         setup SS, 1.0 / 1.1     hold FF, 1.0 / 1.1
=========================  ======================  ======================
west (from u_tile_3_0)     432.8 / 428.4 ps        59.5 / 62.5 ps
north (from u_tile_2_1)    402.9 / 398.0 ps        58.6 / 62.0 ps
east (to u_tile_3_2)       392.6 / 396.9 ps        82.5 / 79.5 ps
=========================  ======================  ======================

Every own check passes on the ECO's layout: flat timing at SS and FF,
insertion and skew, the Liberty views against flat timing (SS, TT, FF), the
abstracts of both levels, the hand-off SDC, the crossings (and their bad
input fails as it must), the floorplan of both final layouts, the scan shift
through every chain, the Vt share (SLVT 8.2% at the top), the reset
unknowns on the patched RTL and the 21 bad inputs of the own checks. The
glitch check judged all 1,050 top nets at SS and FF with none over the limit.
In this build its tile part had no tile sign-off run to read and reported
four input faults, so the tile is judged again in the whole run.

Sign-off's ``equiv``, ``rtl`` and ``structure`` checks pass on the ECO's
netlist, compared with the patched synthesis and the patched RTL with
``scan_enable`` held low (scan outputs not compared).

What failed or went unchecked
-----------------------------

A first sign-off run of slack and electrical on the ECO was killed for memory
(openroad exited with -9) while four flat timing runs went beside it; the
same checks passed when run alone.

The mutant run of the patched RTL (27 of 30 caught, 18 of 20 control
mutants) drew no mutant in the new slot logic, so that logic rests on the
testbench's six bad-input runs (a slot from the highest row, ``err_slot`` not
loaded on a clear, a clear that drops its own cycle's mismatch, every tile
row with tile row 0's slot, a counted mismatch that overwrites the slot, and
a slot not 0 while the log is not valid), each of which fails the ``inject``
run. The five survivors are those of 1.0 (runs/mutants_1.rst).

The logical change finds changed registers only through the new registers
(review finding E4), and the equivalence checks above are what prove that
none was missed. ``ID`` still reads the 1.0 value (E3).
