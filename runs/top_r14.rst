Crossing plan held to the final layout
======================================

Two builds of the top, each with a sign-off subset run. top_r13 is commit
fd78c60, the third form of the crossing plan with the ECO as before.
top_r14 is a clean build of commit f8d0dbb, the final layout: the same plan,
with the ECO and the final SPEF on OpenROAD's extraction. The tile is
unchanged since tile_signoff_3.

The plan
--------

The review of the second plan (design review R19 to R23) found that later
repairs moved and resized span buffers, that crossings into tile pins and
onto single gates were missed, and that the legalizer jogged the spans by up
to 28 um. The plan now finds far load groups by the edges a wire crosses,
gives every group a buffer at each edge, puts each buffer on a free site on
its line before legalization, and then locks the buffers and keeps them and
their span nets from repair. Each later stage compares the spans with the
plan's record and stops on any change:

::

   crossings: 83 spans, 9 edge buffers inserted
   crossings: net4716 ends on a reset or clock pin
   crossings: net18020 ends on a reset or clock pin
   crossings: 83 spans put on lines 1.0 um apart at the grid's edges
   crossings: 83 spans checked, 0 changed, 0 crossings outside the plan   (detailed placement)
   crossings: 83 spans checked, 0 changed, 0 crossings outside the plan   (clock tree)
   eco: func mode, 0 pins over the slew limit, 166 span pins checked
   crossings: 83 spans checked, 0 changed, 0 crossings outside the plan   (ECO)
   crossings: 83 spans checked, 0 changed, 0 crossings outside the plan   (final)

The ECO's extraction
--------------------

The layout tool's extractor read long-wire slews 24 to 39% under sign-off's
(runs/top_crossings.rst). The ECO now writes a DEF, extracts it with
OpenROAD's extractor and the platform's rules, and reads the SPEF back; the
final SPEF comes from the same step. On top_r14 the ECO's last SPEF
(5_3_eco.after.spef), the final SPEF and sign-off's own SS SPEF are the same
file but for the date line, so the ECO reads every net, the 20 longest
included, as sign-off does. On a copy of the f6875ec layout, before the ECO
had touched it, the 20 longest nets read within 0.1 ps of sign-off's but
one (net11646, 4.6%, whose driver the ECO itself resized), where the layout
tool's extractor had read them from 3.2% under to 11.6% over.

The ECO also stops if it moved or resized a dont_touch cell, changed the
pins of a dont_touch net, or left a span net over the slew limit. Each of
those stops was seen once on a layout changed by hand in a scratch folder.

Sign-off subset runs
--------------------

``signoff run signoff/khaki_mma.toml --only slack,electrical[,rebuilt]``:

======================  ======  ======================  ======================
figure                  limit   top_r13 (fd78c60)       top_r14 (f8d0dbb)
======================  ======  ======================  ======================
setup, worst            0 ps    +50.6 ps                +46.7 ps
hold, worst             0 ps    +1.7 ps                 +3.4 ps
electrical              pass    pass (13 of 13)         pass (13 of 13)
rebuilt                 pass    not run                 pass (4 of 4)
flow's final reading            +38.9 / +3.5 ps         +46.5 / +3.4 ps
run time                        1,522 s                 1,535 s
======================  ======  ======================  ======================

On top_r14 the layout tool's final reading of setup and hold equals
sign-off's to 0.2 ps, since both now read one extraction. On top_r13 the
flow's hold of +3.5 ps read +1.7 ps at sign-off.

Crossing check
--------------

``scripts/check_crossings.tcl`` on top_r14's sign-off layout and SS
extraction (3 min 40 s):

::

   PASS nets                           84 crossings, 0 other nets over 250.0 um, 63 nets at clock or asynchronous pins
   CROSSINGS PASS

The 83 signal spans are 311.9 to 313.3 um, with jogs of 2.5 um at most
against 12 allowed, every buffer within 0.5 um of its keep-out, and the
worst slew 249.2 ps (net11583, 0.038 fF/um of coupling) against the 288 ps
target. The north clock root reads 246.4 ps. The two reset spans read a
glitch of 0.00 of the supply. The same check on sign-off's files of the
f6875ec layout failed 75 items (36 jogs of 12 to 30.5 um, 25 span faults, 14
glitches), and its bad-input test, a span buffer moved 20 um and cut to a
BUFx2, fails as it must:

::

   FAIL jog/net2835   312.0 um routed, 330.8 um between its ends, 20.0 um over the shortest span, allowance 12.0 um
   CROSSINGS FAIL: 76 items
   shown  crossings: the moved and cut-down span fails

A downsized buffer alone is not caught: the BUFx2 on net2835 still read
284.7 ps, 3.3 ps inside the target.

Open
----

The check notes 18 short nets at reset pins (1 to 69 um, reset-tree
buffers and tie cells on SETN pins) whose glitch estimate is 0.26 to 0.66 of
the supply against the 0.24 bound, for example net8893 (TIEHIx1 to a tile
reset synchronizer's SETN, 11.9 um, 1.95 fF of coupling). The estimate is
pessimistic (SS holding resistance with FF aggressor slews, all neighbours
switching at once, no pin capacitance), and the plan does not route these
nets, so they are noted and not judged.

Liberty views
-------------

The top view's shortest core_clk insertion had come out under flat timing
(top_signoff_3) because the view counts the SRAM clock pins, which the tree
clocks early (397.1 ps at SS on f6875ec, against 401.2 ps at the earliest
flop), and the flat reference counts flops only. The view's writer now takes
the shortest clock tree path with the SRAM clock pins stopped. The Liberty
check on top_r14 ends ``LIBERTY PASS`` at SS, TT and FF. The released tile
views are now the functional mode's; the flow-mode tile views keep their
former content under their own names for the top's layout and sign-off.
