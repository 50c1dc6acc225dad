Release run of release 1.0
==========================

``make signoff SIGNOFF_RELEASE=--release`` and then ``make handoff
TILE_RUN=release_1 TOP_RUN=release_1``, on a clean checkout of commit
c9f33e9 (layout of 8e3fab4, released views of d7c9ddb, figures recorded by
top_signoff_6 at e6af5a1), placed beside the working checkout so that the
lock check judged, with ``build/`` linked to an empty folder under
/var/cache and nothing else heavy on the machine. Both makes ended with
status 0.

Verdicts
--------

Both levels ran the sign-off command with the release bars, under which
nothing may stay open::

   SIGNOFF PASS mma_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS khaki_mma: 31 passed; not applicable: frozen, antenna, faults
   mma_tile figures: ... setup_slack_ns=0.032582 hold_slack_ns=0.007004 power_mw=9.0949 ...
   khaki_mma figures: ... setup_slack_ns=0.021295 hold_slack_ns=0.003124 power_mw=248.64 ...

The record check compared every figure with ``runs/signoff.csv``: 16 of 16
at the tile and 18 of 18 at the top, each equal to the recorded value, so the
build repeats. The ``rebuilt`` check found the views that the run wrote equal
to those committed in ``views/`` at both levels. Against top_signoff_6 the
tile's check count rose from 28 to 29 and the top's from 30 to 31 because
the record check, not applicable in a recording run, passed here. The
not-applicable checks give these reasons: the configuration freezes nothing
(frozen), the kit has no antenna rules (antenna), no fault is listed for a
run (faults), and the tile holds no macro (macros) and no hardened block
(levels).

From the sign-off reports: the worst slew at the top is 230.7 ps at
``clk_north/A`` at SS (233.8 ps at FF, limit 320 ps) and 191.6 ps in the
tile; the static drop reads 1.06% on VDD and 0.82% on VSS at the top and
0.17% in the tile (limits 1.5% and 0.5%); port registers lie within 11.6 ps
of their mean arrival at the top and 13.6 ps in the tile (limit 50 ps); the
DRC deck ran 258 rules on 36 of the tile's 84 windows and 548 of the top's
2,736. The mutant check drew the same mutants as top_signoff_6 and the same
survive: 12, 13, 21, 96 and 101 at the top and 9 and 105 in the tile
(runs/mutants_1.rst gives the reason for each); caught: tile 96.7% (all) and
95.0% (control), top 90.0% and 90.0%.

Own checks
----------

Every own check ran and passed. Each line is the check's own verdict line
from the make's log, with its figures at each corner.

========================  ======  =====================================================
check                     corner  line and figures
========================  ======  =====================================================
bad inputs of the checks  none    EXPECTED PASS: all 21 bad inputs were caught
reset unknowns            none    XCHECK PASS
scan shift                none    SCAN PASS mma_tile (2 chains, 2,708 and 2,707 flops);
                                  SCAN PASS khaki_mma (13 chains, 152 to 10,832 flops)
Vt share                  none    VT PASS: SLVT 0.2% of 27,964 tile cells, 8.2% of
                                  53,331 top cells (limit 35%)
flat timing               SS      FLAT PASS SS: accumulate loop +60.7 ps and inside
                                  setup +60.7 ps in every instance, operand hop
                                  +157.6 ps at worst, tile edges +350.9 ps; spread
                                  18.9 ps (u_tile_2_1 to u_tile_3_1, limit 20)
flat timing               FF      FLAT PASS FF: inside hold +8.1 ps, tile edges hold
                                  +21.8 ps at worst; spread 17.7 ps (the same pair)
insertion and skew        SS      INSERTION PASS SS: 562.7 ps (limit 595), skew
                                  78.4 ps (limit 100)
insertion and skew        FF      INSERTION PASS FF: 393.2 ps, skew 72.7 ps
Liberty views             SS      func/SS: ports within 5.55 ps of flat timing;
                                  core_clk view 440.8 to 537.6 ps, flat 436.4 to
                                  535.8 ps without derates
Liberty views             TT      func/TT: within 5.11 ps; core_clk view 350.5 to
                                  434.5 ps, flat 347.2 to 432.9 ps
Liberty views             FF      func/FF: within 3.63 ps; core_clk view 294.9 to
                                  376.5 ps, flat 291.9 to 374.5 ps; LIBERTY PASS
abstracts                 none    ABSTRACT PASS mma_tile; ABSTRACT PASS khaki_mma
hand-off SDC              all     HANDOFF SDC PASS: setup, hold and every port's
                                  slack equal with the project's SDC and the hand-off's
                                  in both modes at SS, TT and FF at both levels
crossings                 SS      CROSSINGS PASS: 50 crossings, worst span 204.8 ps
                                  (net11138), clock crossing 233.8 ps; its bad input
                                  fails as it must
floorplan, final layouts  none    FLOORPLAN PASS mma_tile (60.3%, 1.59 to 1);
                                  FLOORPLAN PASS khaki_mma (53.9%, channels 8.02 to
                                  8.11 um)
glitch                    SS      1,050 top nets judged, 12 simulated, 0 failing, worst
                                  0.214 (clk_tile_2_2_out); 281 tile nets, worst 0.166
glitch                    FF      1,050 top nets judged, 20 simulated, 0 failing, worst
                                  0.235 (clknet_0_clk_north_u_col_feeder_group7_out);
                                  281 tile nets, worst 0.213; GLITCH PASS, and its bad
                                  input fails as it must
========================  ======  =====================================================

The logs of the flat timing, insertion, Liberty, crossing, floorplan and
glitch checks equal those of top_signoff_6 line for line, but for the paths
of the build folder, and ``runs/release_1_tables.rst``, written from this
run's logs by ``scripts/flat_tables.py``, equals ``runs/top_signoff_6_tables.rst``
in every figure.

Hand-off
--------

``make handoff`` wrote both levels' views into ``build/handoff/``, checked
the SDC of each mode and corner against the project's SDC on both layouts
(HANDOFF SDC PASS) and each abstract against its netlist, routed DEF and
Liberty (ABSTRACT PASS at both levels), and wrote the manifests below. The
LEF and Liberty files have the same SHA-256 digests as those committed in
``views/``. Digests are cut to their first 16 hex digits, as the manifest
writes them.

``mma_tile``, from build/tile/6_final.odb::

   file                   bytes       sha256 (first 16)
   abstract_check.txt     652         62b1b59b078ecbdd
   mma_tile.gds           42,128,542  9c45d1b6df213857
   mma_tile.lef           114,153     dd1982f26cacee75
   mma_tile.spef          26,967,332  147beed2cace0bdd
   mma_tile.v             9,924,076   838bcea685bc5aff
   mma_tile_ff.lib        1,617,573   4d92a4ff62e317e6
   mma_tile_func_ff.sdc   2,716       d7c5798cdccde574
   mma_tile_func_ss.sdc   2,721       643024cae055cced
   mma_tile_func_tt.sdc   2,720       c657e89c034197c6
   mma_tile_shift_ff.sdc  2,598       d95c191cc03dd6d1
   mma_tile_shift_ss.sdc  2,604       05f54b6bd4cf2668
   mma_tile_shift_tt.sdc  2,601       3ee74e7b46889d9d
   mma_tile_ss.lib        1,601,629   6f2df7685e135a2f
   mma_tile_tt.lib        1,655,043   eceebb21be9b016a

``khaki_mma``, from build/top/6_final.odb; the GDS draws fakeram7_256x256
and fakeram_256x128 from their LEF abstracts, since the kit ships no layout
of them::

   file                    bytes        sha256 (first 16)
   abstract_check.txt      663          743bdd7b77b98a6f
   khaki_mma.gds           359,397,614  e5ab83c64a332f1a
   khaki_mma.lef           120,104      397538a1bf5e1143
   khaki_mma.spef          164,840,488  8d4320cb5a6a9239
   khaki_mma.v             140,866,269  3027d387c44a0ea4
   khaki_mma_ff.lib        1,693,803    21a91d0db9494b60
   khaki_mma_func_ff.sdc   4,472        8f4e2cf84e2774ab
   khaki_mma_func_ss.sdc   4,494        53d9b9ac75526a11
   khaki_mma_func_tt.sdc   4,468        3def111bca0be0bc
   khaki_mma_shift_ff.sdc  4,128        950abf2593fda633
   khaki_mma_shift_ss.sdc  4,119        2c0f856f2e970493
   khaki_mma_shift_tt.sdc  4,118        1cf1421007db3218
   khaki_mma_ss.lib        1,643,116    2cf08f6c76cff0d8
   khaki_mma_tt.lib        1,692,161    8119ae088152de25

The port arrivals that the hand-off SDC of the top resolves, early and late:
core_clk 435.6 / 507.0 ps at SS, 345.2 / 399.3 ps at TT and 294.0 / 338.8 ps
at FF in the ``func`` mode (432.5 / 502.7, 342.3 / 396.9 and 291.8 / 335.9
ps in ``shift``), and ring_clk 99.9 / 117.7, 72.7 / 85.0 and 57.9 / 67.4 ps in
both.

Time and memory
---------------

``make signoff`` took 2 h 35 min of wall time (12:36 to 15:11 UTC) and
``make handoff`` 21 min (15:11 to 15:33). The largest process held 27.1 GB
(GNU time's maximum resident set) in the sign-off, in the top's sign-off,
and 3.2 GB in the hand-off. Times by part come from the files' times:

==========================  ==========  ======================================
part                        wall time   note
==========================  ==========  ======================================
tile build                  1 min       synthesis to views
tile sign-off               13 min      beside the top's layout
top layout to views         14 min      synthesis to GDS and views
top sign-off                84 min
own checks                  55 min      make -k, one after another
hand-off                    21 min      SDC written and checked, abstracts
                                        checked, manifests
==========================  ==========  ======================================

The own checks took 55 min against 75 in top_signoff_6, on the same inputs
and with the same logs; each step was quicker (the steps up to flat timing
at SS 9 min against 13, the hand-off SDC 21 min against 27, by the files'
times). The cause of the difference in speed was not looked into.
