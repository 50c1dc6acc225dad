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

Results
-------

From the extracted wires of the trial database (run directory top_c1, final
pass after one trial, before the ECO):

================================  ===============  ===============
figure                            top_r9_route2    this run
================================  ===============  ===============
tile pins, SS (ps)                291.0 to 334.3   327.5 to 350.7
tile pins, FF (ps)                197.1 to 242.6   226.1 to 258.5
adjacent tiles, SS / FF (ps)      28.5 / 32.6      22.6 / 22.2
top flops, SS (ps)                464.1 to 555.9   485.1 to 517.6
hold buffers                      12,720           1,393 (+22 ECO)
worst setup / hold, func (ps)     +31.0 / +2.3     +19.9 / +3.2
================================  ===============  ===============

The taps' trees are tight (2 to 15 ps each on the routed trial), so what is
left of the top flops' spread is between taps. The adjacent-tile spread is
still over the planned 20 ps at u_tile_3_1, whose leaf the legalizer moved
22 um nearer its pin in the crowded south strip; balancing on legal places
in each round did not converge and was not kept. A global-route estimate
for the balance moved single nets between layers from round to round and
left 30 ps; it was not kept either.
