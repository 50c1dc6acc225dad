Clock trunk: the halves alike at both corners
=============================================

The whole run top_signoff_4 found u_tile_1_0 and u_tile_2_0 21.8 ps apart in
clock arrival at SS, against the specification's 20 ps. The clock stage had
balanced the tree on the layout tool's extraction, on which the same layout
reads 9.2 ps. Sign-off's extractor reads the south half's turned trunk, two
M6 wires of about 180 um each along the south strip, about 16 ps slower, and
the north half's M7 crossing alike. The SPEF of sign-off shows why: 43% of
the turned trunk's capacitance is coupling to the strip's signals, against 1%
on the north crossing.

::

   net                  total     coupling  resistance   (sign-off SS SPEF, top_signoff_4)
   clk_root_north_out   40.5 fF    0.5 fF   4,345 ohm    M7, 319 um
   clk_root_south_out   22.9 fF    9.4 fF   2,318 ohm    M6, 182 um
   clk_south_turn_out   23.5 fF   10.2 fF   2,535 ohm    M6, 185 um

Two earlier trials tuned offsets on one extraction and one corner
(top_r15: 25.1 ps at SS; top_r16: 19.7 ps at SS but 23.2 ps at FF). This
third attempt went for a trunk that is alike by construction, first.
Every trial below starts from the placement of top_signoff_4 (commit
09ddde1), which the clock changes leave as it is.

top_r17: a loop over the grid, by route guides
----------------------------------------------

The south half was to take its length on M7 like the north half, up the
middle channel to the grid's middle, across the channel crossing on M6 and
back down, with the two root buffers' output pins on the loop's columns. The
turn needs no cell, so the channels stay plain. The clock stage priced the
loop from its plan (a SPEF of the planned wire read over the estimate), and
the route stage replaced the global router's guides of both trunk nets with
the planned ones. The detailed router did not follow them::

   clock trunk: clk_root_north_out routed 322.3 um, planned 321.9 um
   clock trunk: clk_root_south_out routed 9.1 um, planned 321.9 um

It joined the south root to its half buffer across the 6 um between them,
outside the guides. A route that starts and ends in the south strip is never
the shortest one over the grid, and no buffer may stand at the turn, so the
loop was dropped.

top_r18: a non-default rule on the trunk
----------------------------------------

The turned trunk stayed, with a rule of double width and four spacings on all
three trunk nets, to keep the strip's signals from setting its delay. The
router drew every segment of them at the default width and spacing (each
segment TAPER in the DEF), while the estimate priced the wire at double
width. The north crossing came out 35.3 ps slower than its estimate and the
south half 14.8 ps, so the halves, balanced on the estimate, were 19.5 ps
apart at SS on sign-off's extraction. The rule was dropped.

top_r19 and top_r20: the same cells, and sign-off's extraction at both corners
------------------------------------------------------------------------------

The structure that can be built alike is the set of cells: the north half
takes a lift buffer by its root, so that both halves pass a root, a lift or
turn buffer and a half buffer, all BUFx24. What the wires then still differ
by is read from sign-off's own extractor. The routed trial is extracted by
OpenROAD and timed by OpenSTA at SS and at FF, one corner a run, and each
tile pin's offset takes a share of what FF reads apart from SS (see the
specification's clock section). The leaves' secant is taken no flatter than
0.1 ps/um, since leaves on one node pull on each other and a flat secant
threw one leaf 55 um in top_r17's clock stage.

The trial read the halves 14.6 ps apart at SS and 10.1 ps at FF, the south
half later, with FF at 0.72 of SS over the tile pins; the final pass took
the turn in from 197.1 to 181.5 um from the middle::

   clock: half,north  estimate 273.6 ps, routed SS 256.5 ps, FF 187.2 ps, offset -17.1 ps
   clock: half,south  estimate 273.4 ps, routed SS 271.1 ps, FF 197.3 ps, offset  -2.3 ps

top_r19 was judged on the routed layout before the ECO. top_r20 is the clean
build of commit b324702 to the final layout, with the make's own checks and a
sign-off subset run (slack and electrical). Its electrical check failed on two
pins 4 and 6 ps over the 320 ps slew limit at SS, both on the net from
``u_tile_2_1/scan_out[0]``, whose wire runs 82 um over tile row 3 to the
first place where the top can put a buffer. The tile's scan outputs now leave
through BUFx6f port buffers, kept from the repairs, and top_r21 is the clean
build of that change (commit 6e152f2).

==========================  ==============  ==============  ==============  ==============
figure                      top_signoff_4   top_r19         top_r20         top_r21
==========================  ==============  ==============  ==============  ==============
spread, SS (limit 20 ps)    21.8            13.4            13.4            13.1
spread, FF (limit 20 ps)    15.3            11.8            11.8            10.4
widest pair, SS             u_tile_1_0,     u_tile_2_0,     u_tile_2_0,     u_tile_2_1,
                            u_tile_2_0      u_tile_3_0      u_tile_3_0      u_tile_2_2
insertion, SS (limit 595)   565.8           562.6           562.6           559.5
skew, SS (limit 100)        76.6            64.7            64.7            69.7
insertion / skew, FF        387.2 / 60.1    384.6 / 56.1    384.6 / 56.1    385.4 / 66.1
setup / hold at sign-off    +46.7 / +3.4                    +52.5 / +3.6    +36.7 / +3.5
electrical at sign-off      pass                            2 slew pins     pass
==========================  ==============  ==============  ==============  ==============

Every flat check passed in top_r20 and top_r21 at both corners, tile edges
and inside hold at FF included. The tree that stays is that of top_r21, and
the whole run's record gives its final figures.
