Release run of release 1.1
==========================

``make signoff SIGNOFF_RELEASE=--release`` and then ``make handoff
TILE_RUN=release_1_1 TOP_RUN=release_1_1``, on a clean checkout of commit
7faf668 (the layout of 6173fbf, whose figures the whole run eco_signoff_1
recorded at 7faf668), placed beside the working checkout so that the lock
check judged, with ``build/`` linked to an empty folder under /var/cache.
The make built the tile, the 1.0 top and the release 1.1 ECO from nothing,
signed off the tile and the ECO'd top under the release bars, ran every own
check on the ECO's layout, and then handed off both levels.
Both makes ended with status 0.

Verdicts
--------

::

   SIGNOFF PASS mma_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS khaki_mma_eco: 32 passed; not applicable: antenna, faults
   mma_tile figures: ... setup_slack_ns=0.032582 hold_slack_ns=0.007004 power_mw=9.0949 ...
   khaki_mma_eco figures: ... setup_slack_ns=0.02148 hold_slack_ns=0.00313 power_mw=248.66 ...

The record check found every figure equal to the recorded one: 16 of 16 at
the tile and 18 of 18 at the top. The ``rebuilt`` check found the views that
the run wrote equal to those committed, ``views/`` for the tile and
``views/1.1/`` for the top. The frozen table (start: the 1.0 top that the run
built) and the ECO's goals pass as in eco_signoff_1: 66 cells added, 12
removed as listed, 1 resized, 0 moved.

Own checks
----------

Every own check ran in the one make and passed, each with the figures of
eco_signoff_1:

========================  =====================================================
check                     line and figures
========================  =====================================================
bad inputs of the checks  EXPECTED PASS: all 21 bad inputs were caught
reset unknowns            XCHECK PASS, on the patched RTL
scan shift                SCAN PASS at both levels, chain 11 of 2,716 flops
Vt share                  VT PASS
flat timing               FLAT PASS SS and FF: spread 14.2 and 14.1 ps
insertion and skew        INSERTION PASS SS and FF: 558.7 and 390.6 ps, skew
                          74.4 and 70.1 ps
Liberty views             LIBERTY PASS
abstracts                 ABSTRACT PASS at both levels
hand-off SDC              HANDOFF SDC PASS
crossings                 CROSSINGS PASS; its bad input fails as it must
floorplan                 FLOORPLAN PASS at both levels
glitch                    GLITCH PASS: worst 0.214 at SS and 0.235 at FF; its
                          bad input fails as it must
========================  =====================================================

The make ran 2 h 24 min (8,628 s), and the largest process held 29.9 GB.

Hand-off
--------

``make handoff`` (19 min, status 0) gathered both levels, the top from the
ECO's final database and the 1.1 views. The hand-off SDC check read the
plain SDC of each mode and corner against the project's SDC on both layouts
(HANDOFF SDC PASS), and the abstract check passed at both levels (ABSTRACT
PASS mma_tile, ABSTRACT PASS khaki_mma: 636 top pins on their edges, layers
and tracks, the supplies on M9, and the Liberty pins equal to the LEF's).
The manifests, with digests cut to their first 16 hex digits:

``khaki_mma`` (from ``build/eco/6_final.odb``; the SRAMs are drawn from
their LEF abstracts, since the platform ships no layout of them):

==========================  ===================================================================================  ===========  =================
file                        contents                                                                             bytes        sha256 (first 16)
==========================  ===================================================================================  ===========  =================
``abstract_check.txt``      report of the abstract check against the netlist, DEF and Liberty                    663          743bdd7b77b98a6f
``khaki_mma.gds``           layout, GDSII, with the routed tile merged in                                        359,478,210  5e31034aaf8a498c
``khaki_mma.lef``           abstract: signal pins on the die edge, supply pins, obstructions and antenna areas   120,116      dfa8708a7119baa6
``khaki_mma.spef``          parasitics extracted from the routed database                                        164,970,470  3551ecd389e30454
``khaki_mma.v``             routed netlist, which instantiates mma_tile (its netlist is in the tile's hand-off)  140,862,181  b66592d5785f7ace
``khaki_mma_ff.lib``        timing view at FF (0.77 V, 0 C)                                                      1,693,968    daa945986d457e21
``khaki_mma_func_ff.sdc``   constraints of the func mode at FF, in ps and fF                                     4,475        41f58993bf3fdce9
``khaki_mma_func_ss.sdc``   constraints of the func mode at SS, in ps and fF                                     4,495        3f92c73effaa164e
``khaki_mma_func_tt.sdc``   constraints of the func mode at TT, in ps and fF                                     4,469        6efae42d33424e52
``khaki_mma_shift_ff.sdc``  constraints of the shift mode at FF, in ps and fF                                    4,128        1dfd6f80b60b53a4
``khaki_mma_shift_ss.sdc``  constraints of the shift mode at SS, in ps and fF                                    4,122        99450758e67eff34
``khaki_mma_shift_tt.sdc``  constraints of the shift mode at TT, in ps and fF                                    4,114        dc7c8ba55bf772dd
``khaki_mma_ss.lib``        timing view at SS (0.63 V, 100 C)                                                    1,643,374    dc660331caf0df77
``khaki_mma_tt.lib``        timing view at TT (0.70 V, 25 C)                                                     1,692,321    c8f2179de42aa636
==========================  ===================================================================================  ===========  =================

``mma_tile``:

=========================  ==================================================================================  ==========  =================
file                       contents                                                                            bytes       sha256 (first 16)
=========================  ==================================================================================  ==========  =================
``abstract_check.txt``     report of the abstract check against the netlist, DEF and Liberty                   652         62b1b59b078ecbdd
``mma_tile.gds``           layout, GDSII                                                                       42,128,542  9c45d1b6df213857
``mma_tile.lef``           abstract: signal pins on the die edge, supply pins, obstructions and antenna areas  114,153     dd1982f26cacee75
``mma_tile.spef``          parasitics extracted from the routed database                                       26,967,332  147beed2cace0bdd
``mma_tile.v``             routed netlist                                                                      9,924,076   838bcea685bc5aff
``mma_tile_ff.lib``        timing view at FF (0.77 V, 0 C)                                                     1,617,573   4d92a4ff62e317e6
``mma_tile_func_ff.sdc``   constraints of the func mode at FF, in ps and fF                                    2,716       d7c5798cdccde574
``mma_tile_func_ss.sdc``   constraints of the func mode at SS, in ps and fF                                    2,721       643024cae055cced
``mma_tile_func_tt.sdc``   constraints of the func mode at TT, in ps and fF                                    2,720       c657e89c034197c6
``mma_tile_shift_ff.sdc``  constraints of the shift mode at FF, in ps and fF                                   2,598       d95c191cc03dd6d1
``mma_tile_shift_ss.sdc``  constraints of the shift mode at SS, in ps and fF                                   2,604       05f54b6bd4cf2668
``mma_tile_shift_tt.sdc``  constraints of the shift mode at TT, in ps and fF                                   2,601       3ee74e7b46889d9d
``mma_tile_ss.lib``        timing view at SS (0.63 V, 100 C)                                                   1,601,629   6f2df7685e135a2f
``mma_tile_tt.lib``        timing view at TT (0.70 V, 25 C)                                                    1,655,043   eceebb21be9b016a
=========================  ==================================================================================  ==========  =================
