Top clock tree balanced from measured arrivals
==============================================

The routed top of top_r9_route2 had its two tree halves held together by a
hand-set turn distance and hand-set stage counts ahead of the taps. Its
tile pins spread from 291 to 334 ps at SS after extraction, the rows 1 and 2
on either side of the halves' seam 28.5 ps apart, and hold repair had put in
12,720 buffers for 10,855 flops. This run changes the clock stage so that
every balance is derived on the placement in hand.

Causes
------

* The tile's clock pin is on its south edge, so the leaf wire to row 1 from
  the north strip was 152 um long and the one to row 2 from the south strip
  84 um. That asymmetry, not the trunk, was most of the seam.
* The feeders' stage gates each clocked one skew stage of every lane, spread
  along a whole strip. Consecutive stages of a lane hung on trees that
  parted at the tap, and 5% OCV on about 300 ps of unshared path outweighed
  a clock-to-Q. The scan chains, stitched by location only, linked flops of
  different trees at most steps, which gave most of the hold buffers (2,399
  on the column feeder's scan inputs alone).
* The hold margin of 15 ps in the clock stage stood in for the gap between
  the estimate and the extracted wires, and took most of the rest: 8,770
  ends were under 15 ps, 1,009 under 5 ps.
* The estimates priced clock wires at the platform's 51 ohm/um, where the
  router puts them on M6 and M7 at about 12 ohm/um.

Fixes
-----

* Each feeder gate is copied once per lane group (four lanes, one tile row
  or half a tile column), and all copies of a group hang on one tap, so the
  stages of a lane share their clock path down to that tap's tree.
* The scan chains visit the flops of one clock tap together, and within a
  tap those of one gate.
* Every leaf starts out along its strip by what makes all 16 leaf wires
  equally long. The turn distance of the south trunk and each leaf's offset
  are then set by secant steps on the estimate, and each tap gets the
  stages that its estimated mean arrival asks for.
* A trial tree is routed and extracted, and the final tree aims each
  estimate at the routed arrival less the offset that the trial showed.
* Clock nets are routed on M6 and M7 alone, and estimated with their values.
* The margin of the clock stage's hold repair is 5 ps, and an ECO stage on
  the routed database repairs hold on extracted wires with 3 ps, each
  corner reading the extracted wires itself.

Builds
------

=============  ====================================================================
build          what changed
=============  ====================================================================
top_r10_a      the structure above on the placement of top_r9_route2, balance
               on the placement estimate, one routed trial
top_r10_b      fresh synthesis, the M8 and M9 straps of the grid change below
top_r10_c      tap stages set by one-stage steps, where counts from each tap's
               own stage delay had left two taps 45 ps late
top_r10        clock buffers join the unit region they stand in (the legalizer
               had moved the leaf of u_tile_3_1 22 um out of the load unit's
               region, 20 ps early); each scan chain ends on the flop that
               location order ends on (scan_out[10] had missed its budget by
               9 ps); a soft blockage keeps the clock rows of the strips free
=============  ====================================================================

Results
-------

Figures on extracted wires, the pins and flops from a timing session a
corner, the skew and spread from the project's flat checks
(scripts/insertion_delay.tcl and scripts/flat_timing.tcl):

================================  ===============  ===============  ===============
figure                            top_r9_route2    top_r10_a        top_r10
================================  ===============  ===============  ===============
tile pins, SS (ps)                291.0 to 334.3   327.5 to 350.7   337.9 to 352.8
tile pins, FF (ps)                197.1 to 242.6   226.1 to 258.5   236.4 to 258.7
adjacent tiles, pins, SS / FF     28.5 / 32.6      22.6 / 22.2      9.6 / 16.3
adjacent tiles, flat, SS / FF     38.9 (r9)        21.3 (r10_c)     9.3 / 16.8
top flops, SS (ps)                464.1 to 555.9   485.1 to 517.6   467.7 to 519.7
insertion, SS / FF (ps)           556.7 (r9)                        536.4 / 369.7
skew over all flops, SS / FF      107.5 (r9)                        62.2 / 54.9
hold buffers                      12,720           1,415            1,453
top cell area (um2)               8,259            7,433 (r10_c)    see top_signoff_2
worst setup / hold, func (ps)     +31.0 / +2.3 *   +19.9 / +3.2     +61.0 / +1.3
================================  ===============  ===============  ===============

The r9 column of the flat figures is the first routed build (top_checks_1).
(*) The sign-off's subset run read -1.5 ps of hold at FF on top_r9_route2;
the session here reads the extracted wires once for its one corner.
At TT with every net toggling at 0.1 per cycle, the top's own cells read
54.0 mW on top_r9_route2 and 54.9 mW on top_r10_c: the copied gates and tap
stages add 1.8 mW of clock power, and the hold buffers that went save 1.0 mW
of logic. The tiles carry no power in their views and are not in either
figure; the workload's power at TT is in the sign-off run's record.

The taps' trees are tight on the routed build (2 to 15 ps each), and the
estimate that each tap was aimed at came within 3 ps of its routed mean on
top_r10_b, except where the stage count was off, which top_r10_c fixed. A
global-route estimate for the balance moved single nets between layers from
round to round and left 30 ps; balancing on legal places in every round did
not converge. Neither was kept.

Power grid
----------

The static drop on VDD read exactly the top's 1.5% share on the first routed
build, worst between the bumps, where the current runs sideways through the
M8 and M9 straps. M8 now has twice the straps (5 um pitch) at 1.5 um, against
1.6 um at 10 um, and M9 straps are 2.0 um wide against 1.6. 2.0 um is the
widest that the grid generator takes on M8 and M9, and 1.5 um keeps M8 at the
1 um spacing that wires of the die's length need. The sign-off's IR check on
top_r10_b (subset run, 1,877 s) reads VDD 1.06% and VSS 0.82%, worst at the
weight SRAM u_wgt_buf_0 in the north-west corner, 29% under the share.
