Whole sign-off run on the final layout
======================================

One ``make signoff`` on a clean checkout of commit 09ddde1 (layout of
f8d0dbb, the same as the trial build top_r14), placed beside the working
checkout so that the lock check judged, with an empty build folder under
/var/cache and nothing else heavy on the machine. It recorded its figures in
``runs/signoff.csv``. Both levels sign off. Of the project's own checks,
every one passes but the flat timing check, which finds two adjacent tiles
21.8 ps apart in clock arrival at SS against the specification's 20 ps.

::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS khaki_mma: 30 passed; not applicable: frozen, antenna, faults, record
   figures: ... setup_slack_ns=0.046665 hold_slack_ns=0.003371 ... power_mw=250.33 ...

Own checks
----------

==================================  ======  =============================================
check                               result  figures
==================================  ======  =============================================
bad inputs of the own checks        pass    all 20 caught
reset unknowns                      pass    XCHECK PASS
scan shift, tile and top            pass    2 and 13 chains
Vt share                            pass    SLVT 0.7% tile, 9.0% top (limit 35%)
flat timing, SS                     fail    arrival spread 21.8 ps between u_tile_1_0
                                            and u_tile_2_0 (limit 20); accumulate
                                            loop +60.1 ps, operand hop +245.5 ps,
                                            inside +60.1 / +26.4 ps, tile edges
                                            +362.1 ps setup, in every instance
flat timing, FF                     pass    not run inside the make, whose recipe
                                            stopped after SS; run by hand afterwards
                                            with the same command on the same build:
                                            FLAT PASS FF, arrival spread 15.3 ps,
                                            inside hold +8.1 ps, tile edges hold
                                            +7.6 ps
insertion and skew, SS / FF         pass    565.8 / 387.2 ps (limit 595), skew 76.6 /
                                            60.1 ps (limit 100)
Liberty views against flat timing   pass    LIBERTY PASS at SS, TT and FF
abstract, tile and top              pass    ABSTRACT PASS at both levels
hand-off SDC                        pass    every mode and corner agrees
crossings                           pass    CROSSINGS PASS, 84 crossings; its bad-input
                                            test fails as it must; 18 short reset and
                                            tie nets noted over the glitch bound
==================================  ======  =============================================

Time and memory
---------------

The make took 2 h 46 min of wall time (20:31 to 23:17 UTC), and its largest
process held 26.7 GB (GNU time's maximum resident set). The peaks by part
are of one process, sampled every 15 s.

==========================  ==========  ==========  ================================
part                        wall time   peak        note
==========================  ==========  ==========  ================================
tile build                  1.3 min     0.7 GB
tile sign-off               11 min      3.8 GB      beside the top's layout
top layout to views         11 min      4.4 GB      beside the tile's sign-off
top sign-off                103 min     25.0 GB     DRC on 548 of 2,736 windows
own checks                  50 min      8.2 GB      make -k, one after another
==========================  ==========  ==========  ================================

The arrival spread
------------------

The clock stage aims each tap at an arrival that the routed trial tree
showed. Rows 0 and 1 of the grid arrive at 520.6 to 524.8 ps and rows 2 and
3 at 536.5 to 560.7 ps at SS, so the pair u_tile_1_0 and u_tile_2_0, which
pass operands across the row boundary, is 21.8 ps apart; the next widest is
19.0 ps. top_checks_2 had 9.3 ps on the layout before the crossing plan. The
span buffers now stand locked on the rows at the grid's edges where the
clock stage also places its buffers, and the final SPEF now comes from
OpenROAD's extractor. The same final database, extracted by the layout
tool's own extractor and timed by the same flat check, reads a widest
spread of 9.2 ps (u_tile_3_1 to u_tile_3_2), so the tree is balanced as the
clock stage aimed it on the layout tool's extraction. The clock paths at SS
on the two extractions show where they part:

=====================================  ==================  ==================
clock path segment, SS                 layout tool's       OpenROAD's (final
                                       extraction          SPEF, sign-off)
=====================================  ==================  ==================
clk_root_south/Y to clk_south_turn/A   24.4 ps, 77.0 ps    33.0 ps, 102.1 ps
                                       slew                slew
clk_south_turn/Y to clk_south/A        32.1 ps, 99.7 ps    39.0 ps, 120.8 ps
                                       slew                slew
u_tile_2_0/core_clk                    347.3 ps            367.0 ps
clk_root_north/Y to clk_north/A        82.5 ps             80.5 ps
(the 328 um crossing)
u_tile_1_0/core_clk                    343.0 ps            345.4 ps
=====================================  ==================  ==================

The south trunk, two long wires at the grid's south edge, reads about 16 ps
slower on sign-off's extraction and slews more, so rows 2 and 3 arrive about
20 ps after rows 0 and 1, while the north crossing reads alike on both.

One trial (top_r15, not kept) took the routed trial's arrivals on
OpenROAD's extraction for the clock stage's offsets. It corrected the south
half (u_tile_1_0 to u_tile_2_0 2.5 ps apart), but the final tree then put
the buffer of u_tile_0_1 32 um further from its tile (x 92.2 against
123.8 um), whose leaf wire read 49.7 ps at 151.5 ps slew, and u_tile_0_1
and u_tile_0_2 came 25.1 ps apart at SS (21.7 ps at FF). The one-shot
offsets do not hold where the final tree moves a leaf buffer that far from
the trial's. A second trial (top_r16, not kept) routed a second trial tree
built with those offsets and took the final offsets from it: every tile pin
then aimed within 1.5 ps at SS, and the flat check read 19.7 ps at SS but
23.2 ps at FF (u_tile_1_1 to u_tile_2_1), since the leaves balance at SS
alone and the south trunk's extra delay does not scale with the corner as
the leaves' wire does. Balancing the halves at both corners, or a south
trunk whose wires both extractors read alike, is the next step. The top is
not signed off by the project's own bar.
