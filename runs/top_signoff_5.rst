Whole sign-off run on the rebuilt clock trunk
=============================================

One ``make signoff`` on a clean checkout of commit adcd907 (layout of
6e152f2, the same as the trial build top_r21), placed beside the working
checkout so that the lock check judged, with an empty build folder under
/var/cache and nothing else heavy on the machine for all but its first few
minutes, while the landing checks finished. It recorded its figures in
``runs/signoff.csv``. Both levels sign off, and the adjacent-tile clock
spread that missed in top_signoff_4 now passes at both corners. Of the
project's own checks every one passes but the glitch check, which finds
17 nets of the top over its limit.

::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS khaki_mma: 30 passed; not applicable: frozen, antenna, faults, record
   mma_tile figures: ... setup_slack_ns=0.032582 hold_slack_ns=0.007004 power_mw=9.0949 ...
   khaki_mma figures: ... setup_slack_ns=0.036727 hold_slack_ns=0.003479 power_mw=248.44 ...

Own checks
----------

==================================  ======  =============================================
check                               result  figures
==================================  ======  =============================================
bad inputs of the own checks        pass    EXPECTED PASS, all 21 caught
reset unknowns                      pass    XCHECK PASS
scan shift, tile and top            pass    SCAN PASS at both levels
Vt share                            pass    SLVT 0.2% tile, 10.0% top (limit 35%)
flat timing, SS                     pass    FLAT PASS SS: arrival spread 13.1 ps
                                            (u_tile_2_1 to u_tile_2_2); accumulate
                                            loop +60.7 ps and operand hop +271.4 ps
                                            in every instance; tile edges +341.2 ps
flat timing, FF                     pass    FLAT PASS FF: arrival spread 10.4 ps;
                                            inside hold +8.1 ps, tile edges hold
                                            +16.4 ps at worst
insertion and skew, SS / FF         pass    559.5 / 385.4 ps (limit 595), skew 69.7 /
                                            66.1 ps (limit 100)
Liberty views against flat timing   pass    LIBERTY PASS at SS, TT and FF
abstract, tile and top              pass    ABSTRACT PASS at both levels
hand-off SDC                        pass    HANDOFF SDC PASS
crossings                           pass    CROSSINGS PASS, 50 crossings, worst span
                                            206.9 ps; its bad-input test fails as it
                                            must
floorplan of the final layouts      pass    FLOORPLAN PASS at both levels: tile 60.3%,
                                            top 53.8%, tile 1.59 to 1, channels 8.02
                                            to 8.11 um
glitch at clock and reset pins      fail    GLITCH FAIL 17 nets of the top: 8 at SS and
                                            16 at FF of 1,018 judged (13 clock, 4
                                            reset); the tile's 281 nets pass (0.169
                                            at worst); its bad-input test fails as
                                            it must
==================================  ======  =============================================

The tables of slack in each of the 16 instances, the spread of each of the
24 adjacent pairs at SS and FF and the floorplan figures of both final
layouts are in ``runs/top_signoff_5_tables.rst``, written from this run's
logs by ``scripts/flat_tables.py``.

The adjacent-tile spread
------------------------

The clock trunk is that of top_r21 (runs/top_clock_trunk.rst): both halves
pass a root, a lift or turn buffer and a half buffer, and the routed trial is
read with sign-off's extractor at SS and FF. The widest pair is now
u_tile_2_1 to u_tile_2_2 at both corners, 13.1 ps at SS and 10.4 ps at FF,
where top_signoff_4 read 21.8 and 15.3 ps between u_tile_1_0 and
u_tile_2_0. The figures equal those of the trial build top_r21, as do the
sign-off's slack figures, so the build repeats.

The glitch check
----------------

The check judged every net into a clock pin or an asynchronous set or reset
pin, 281 in the tile and 1,018 at the top, at SS and at FF. The tile passes.
At the top 17 nets stay over 0.24 of the supply after the simulation on their
own extraction:

================================================  =====  ======  ======  ==========================
net                                               kind   SS      FF      driver
================================================  =====  ======  ======  ==========================
``clk_south_turn_out``                            clock  0.406   0.425   BUFx24
``clk_north_east_ports_stage_0_out``              clock  0.316   0.390   BUFx12f
``net20070``                                      reset  0.307   0.363   BUFx2 (SLVT)
``clk_tile_3_2_out``                              clock          0.361   BUFx12f
``clk_south_west_ports_stage_1_out``              clock  0.293   0.359   BUFx12f
``clk_north_u_col_feeder_group0_stage_0_out``     clock  0.240   0.306   BUFx12f
``clk_south_west_ports_stage_0_out``              clock          0.296   BUFx12f
``clk_north_u_row_feeder_group0_stage_1_out``     clock          0.295   BUFx12f
``clk_south_east_ports_stage_0_out``              clock  0.291           BUFx12f
``clk_south_east_out``                            clock          0.280   BUFx16f
``net8577`` (tie into a tile-reset SETN)          reset  0.279   0.251   TIEHIx1
``net8580`` (tie into a tile-reset SETN)          reset  0.277   0.247   TIEHIx1
``clk_north_u_row_feeder_group2_stage_1_out``     clock          0.271   BUFx12f
``clknet_0_clk_south_middle_registers_out``       clock          0.271   BUFx12f
``clk_tile_3_3_out``                              clock          0.269   BUFx12f
``net20072``                                      reset          0.247   BUFx6f (SLVT)
``clk_north_u_row_feeder_group1_stage_2_out``     clock          0.241   BUFx12f
================================================  =====  ======  ======  ==========================

The clock nets are pushed by branches of the same tree that start earlier
and run beside them, the worst by the south trunk's outgoing wire, which the
turn's return wire runs next to along the south strip. The reset and tie
nets are pushed by clock and signal wires beside them. A stronger driver does
not cure a net whose wire resistance and coupling set its peak: an ECO trial
that sized 18 reset buffers up moved their routes and made the reset nets
worse, and the router draws non-default spacing at the default width. The
fix needs those routes kept apart by other means, and the item stands in
``signoff/pending``.

Mutant survivors
----------------

The sign-off's mutant check drew the same mutants as in top_signoff_4. The
injection sweep now catches the top's survivor 19 (the injection decode of
one PE in ``u_tile_1_0``). These survive, each with the reason that it
changes no port value that the interface fixes (runs/mutants_1.rst):

=====  =======  ===============================================================
level  number   change
=====  =======  ===============================================================
top    12       ``rtl/mma_col_feeder.sv:32``: a residue digit test stuck at 0
                (equivalent: the same residue for all 256 byte values)
top    13       ``rtl/mma_reset_sync.sv:11``: ``g_unit_reset[6]`` output never
                reset (the unit clears one cycle later, inside its reset)
top    21       ``rtl/mma_clock_gate.sv:9``: a test enable stuck at 1 in
                ``u_tile_2_2`` column 6 (power only)
top    96       ``rtl/mma_tile.sv:53``: ``bypass_en_q`` reset value stuck at 1
                in ``u_tile_1_2`` (only while every valid flag is clear)
top    101      ``rtl/mma_tile.sv:180``: drain gate of ``u_tile_3_3`` column 4
                stuck open (power only)
tile   9        ``rtl/mma_pe.sv:82``: a PE's ``wgt_valid_q`` stuck at 0 (the
                weight valid equals the activation valid at every PE)
tile   105      ``rtl/mma_tile.sv:52``: ``bypass_en_q`` inverted (results and
                timing are the same with or without a bypassed column)
=====  =======  ===============================================================

Caught: tile 96.7% (all) and 95.0% (control), top 90.0% and 90.0%.

Time and memory
---------------

The make took 2 h 44 min of wall time (02:55 to 05:40 UTC), and its largest
process held 26.6 GB (GNU time's maximum resident set), in the top's
sign-off. The peaks by part are of one process, sampled every 15 s.

==========================  ==========  ==========  ================================
part                        wall time   peak        note
==========================  ==========  ==========  ================================
tile build                  1.4 min     2.0 GB
tile sign-off               12 min      4.6 GB      beside the top's layout
top layout to views         12.5 min                beside the tile's sign-off
top sign-off                83 min      25.8 GB
own checks                  68 min      8.4 GB      make -k, one after another
==========================  ==========  ==========  ================================

The make ends with an error, since the glitch check fails. Nothing was
skipped: every own check ran and gave its verdict.

