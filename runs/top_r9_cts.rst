Planned clock tree of the top
=============================

The stock tree of top_r8_cts took 846 to 906 ps from the port to the top's
flops, against 595 ps, because its trunk was a string of single-fanout
buffers and every branch was padded to the latest one. The clock stage now
builds the ``core_clk`` tree by script and leaves the tree builder only the
trees below our taps and behind the clock gates
(``clock_tree_synthesis -clk_nets``).

Structure
---------

The channels carry no supply rails and no taps, since the tiles' grid keeps
its halo clear for the hops, so every buffer of the tree stands in the
strips around the grid. The port stays at the south edge, 5 um west of the
middle channel.

* Two roots by the port. One drives the north half up the middle channel on
  M7 (about 320 um of wire). The other drives the south half over a wire of
  about the same delay, out west along the south strip to a turn buffer
  165 um away and back.
* In each half a BUFx24 at the middle of the strip feeds two BUFx16f nodes,
  each between two columns, and each node feeds one BUFx12f leaf per tile.
  The leaves stand in the strip below their column and drive the tile's
  clock pin on a wire of their own over the grid (rows 0 and 1 from the
  north strip, rows 2 and 3 from the south strip).
* Beside each half buffer a second BUFx24 is the root of that half's
  registers, SRAMs and clock gates. Their sinks are split by half, by side
  (west strip, east strip, the strip between) and by kind (registers and
  SRAMs, or clock gates). Each group gets a tap at the middle of its sinks,
  reached through repeaters every 90 um along the strips, and through extra
  stages where its tree would come early. The tree builder makes the tree
  below each tap.
* The 50 clock gates are upsized to ICGx4, and a gate whose registers come
  early is padded at its clock input to the latest gate of its tap (41 gates,
  24 ps a stage).

Trials
------

Figures at the global-route estimate, SS, before repair:

===============================================  ===============  ==============  ==========
trial                                            tile pins (ps)   top flops (ps)  adjacent
===============================================  ===============  ==============  ==========
one root, south behind 2 buffers, 2 taps         240 to 432       459 to 730      174 ps
own roots, south behind 5 buffers, 2 taps        334 to 375       469 to 675      22 ps
taps by half, side and kind, with repeaters      337 to 379       460 to 592      23 ps
south half over the turned wire, padded gates    331 to 363       512 to 589      20 ps
===============================================  ===============  ==============  ==========

With a chain of buffers standing in for the north trunk's wire, the halves
met at SS but not at FF, where the wire keeps its delay and the buffers lose
half of theirs. Rows 1 and 2 were then 44 ps apart at FF. With the turned
wire both halves scale alike, and rows 1 and 2 are 8 to 15 ps apart at FF.

Two register taps for the whole die gave trees of 8 and 18 levels (300 and
700 ps below the tap). Nine smaller taps give 100 to 170 ps. The gated
trees behind the feeders' clock gates came 90 ps apart, and the shift
registers between the gated stages then missed hold at every stage. Padding
the early gates closed most of that gap.

Result
------

This is the tree of the routed top (top_r9_route), from the clock report on
global routes after repair::

   clock: top flops 10855, arrival 512.0 to 589.2 ps
   clock: SRAMs 8, arrival 530.5 to 547.9 ps
   clock: largest arrival spread between adjacent tiles 19.8 ps

=========================================  ==========  =============  ===========
figure at SS                               limit       top_r8_cts     this run
=========================================  ==========  =============  ===========
insertion, port to top flops (ps)          595         846 to 906     512 to 589
insertion, port to tile pins (ps)                      685 to 758     331 to 363
insertion, port to tile flops (ps)         595         up to 952      up to 557
SRAM clock pins (ps)                                   854 to 925     531 to 548
spread between adjacent tiles (ps)         20 planned  68             19.8
worst setup, routes (ps)                   0           -132.1         +18.8
worst hold at FF, routes (ps)              0           +0.8           +4.4
hold buffers                                           230            12,830
=========================================  ==========  =============  ===========

The tile flops are the pin arrival plus the largest clock arc of the tile's
SS view (194 ps), so that column is an estimate that flat timing should
confirm. The tile pins and flops together span 489 to 589 ps, just inside
the 100 ps skew limit, which holds only while the tile's own tree stays
within 155 to 194 ps.

What remains
------------

The repair inserted 12,830 hold buffers, against 230 with the stock tree.
Most sit between the feeders' gated shift stages and on their scan links,
where the gates' trees are not balanced by the tree builder and 5% OCV on
the unshared 300 ps of each path outweighs a clock-to-Q. The hold margin is
15 ps, because 5 ps left -12.7 ps after extraction. The port buffers of the second
routed build moved the cells of the south strip, and its south half then
came about 25 ps early against the north half (adjacent tiles 33.7 ps
apart, top flops up to 604 ps), so the turn distance has to be set again
for that placement. Buffers in the channel crossings, with rails of their
own, would let the trunk branch at the grid centre and shorten every
branch. That was not tried.
