Khaki-MMA integration notes
===========================

Khaki-MMA is delivered as one hardened block, ``khaki_mma``, for the NPU of
the SoC, which holds eight of them. Inside it sixteen copies of the hardened
tile ``mma_tile`` sit in a 4 x 4 grid under a top level with eight SRAMs. The
block runs ``core_clk`` at 1.0 GHz and ``ring_clk`` at 200 MHz. Its behaviour
at the ports is specified in the Khaki-MMA interface, and these notes cover
what the NPU's top level needs to place, clock, power and test it. The
outline and pins are those of the released views in ``views/``, written from
the layout of commit 8e3fab4, which the release run release_1 (commit
c9f33e9) built again and found equal. Other figures come from that run,
unless they name another. The README gives the measured figures against the
targets and states whether the block is signed off.

Releases 1.1 and 1.2
--------------------

The block handed off is release 1.2. Releases 1.0 and 1.1 answer a refused
ring access as done when a core reset begins during its answer, and are
superseded. Release 1.2 keeps such an answer an error (Khaki-MMA interface,
Resets) and changes nothing at the block's edge. Its shift-mode SDC times
``scan_enable`` against both shift clocks (Port timing below).

Release 1.1 changes one register field and nothing at the block's edge.
``ERROR_LOG`` (address 0x05) bits 11:9, which read 0 in release 1.0, give
the result slot of the block whose mismatch the log recorded (Khaki-MMA
interface, Residue check and error log). Software that reads the log of a
1.1 block can therefore compute again the block of that slot. It learns the
release from the hand-off it was built with, since ``ID`` is the same.

Both changes are one ECO on the routed 1.0 top, and the tile is not touched.
The 1.2 abstract, ``views/1.2/khaki_mma.lef``, equals the 1.0 abstract but
for its first line, so the outline, every pin's shape, layer and place, the
supply pins and the obstructions are those given above. The 1.2 Liberty
views are in ``views/1.2/``. Scan chain 11 holds 2,716 flops from 1.1 on, 15
more than in 1.0, and no longer inverts. Every other chain is unchanged.

Outline
-------

The block is a rectangle of 567.594 x 474.660 um (269,414 um2) with its
origin at the south-west corner. That is the ``SIZE`` of the released
abstract, ``views/khaki_mma.lef``, and the die of its floorplan. Every layer
from M1 to M9 is obstructed over the whole block, so no NPU wire can cross it.
Inside, signals use M2 to M7, and M8 and M9 carry power only. The tile's
abstract, ``views/mma_tile.lef``, is 110.16 x 69.12 um.

Floorplan
---------

The 4 x 4 tile grid fills the middle of the block, and no cell stands over it
or in its channels. 49 of the top's signal nets and the north half of the
clock tree cross the grid from north to south, between units on opposite
sides of it. Each signal crossing is a single span of wire between two
buffers just outside the grid's edges, 311.8 to 313.1 um long with at most
2.3 um of jog to its line, and the spans lie 1 um apart. On sign-off's
extraction at SS the worst span reads 204.8 ps of slew (``net11138``) and
the clock crossing 233.8 ps, against the limit of 320 ps (crossing check of
release_1). The Khaki-MMA design specification derives the span and lists
the crossing nets (Floorplan, Crossings of the tile grid).

Views
-----

The released LEF and Liberty views of both levels are committed in
``views/``, and the first line of each names the script that wrote it and the
layout's commit. The Makefile builds every other view from a clean checkout,
and ``make handoff`` gathers them, with the released LEF and Liberty, for each
level. The Khaki-MMA release notes list the files.

=======  =======================  ===============================================
view     corners or modes         contents
=======  =======================  ===============================================
GDS      none                     the routed top with the routed tile merged at
                                  its 16 places. The SRAMs are drawn from their
                                  LEF abstracts, because the kit ships no
                                  layout of them.
LEF      none                     outline, signal pins on the die edge, supply
                                  pins on the M9 straps, obstructions, and the
                                  antenna gate and diffusion areas of each pin
Liberty  SS (0.63 V, 100 C),      functional mode with ``scan_enable`` low. The
         TT (0.70 V, 25 C),       arcs count from the clock pins, so they include
         FF (0.77 V, 0 C)         the block's own insertion, and ``core_clk``
                                  carries clock tree arcs, whose shortest path
                                  ends at a flop (the SRAM clock pins, which
                                  the tree clocks early, are left out).
netlist  none                     Verilog of the top, which instantiates the
                                  tile 16 times. The tile's netlist comes with
                                  the tile's views.
SPEF     one for each level       the tile's is read at each of its instances
SDC      ``func`` and ``shift``,  plain constraints, with every clock arrival
         each at SS, TT and FF    that the project's SDC refers to resolved to
                                  a number
=======  =======================  ===============================================

The Liberty views of both levels hold the functional mode only, with
``scan_enable`` held low. Scan shift is timed from the netlist and SPEF with
the ``shift`` SDC. The tile also has views in the layout's ``flow`` mode, the
functional mode with ``scan_enable`` free, which the top's synthesis, layout
and sign-off read so that the shift paths through the tiles are timed. They
are not released. The 23 command inputs ``cmd_data[22:0]``, which no command reads,
reach no gate and carry no antenna gate area.

Pins
----

The command, load, unload and interrupt ports, the core clock and reset,
``scan_enable`` and the top's own four chains are on the south edge. The ring
ports, the node number strap and the ring node's chain are on the north edge.
The eight chains through the tile rows enter on the west edge and leave on the
east edge at the height of their tile row, since each runs through the four
tiles of its row from west to east. North and south pins are on M5, west and
east pins on M4, all on a pitch of 0.192 um, and the bits of a bus rise from
west to east. Positions are pin centres from the south-west corner, read from
``views/khaki_mma.lef``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - ports
     - edge
     - layer
     - position (um)
   * - ``load_valid``, ``load_ready``, ``load_data``
     - south
     - M5
     - x 5.100 to 54.444
   * - ``core_clk``, ``core_rst_n``, ``scan_enable``
     - south
     - M5
     - x 276.396 to 276.780
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - south
     - M5
     - x 276.972 to 289.452
   * - ``irq_fault``
     - south
     - M5
     - x 289.644
   * - ``scan_in[8]`` to ``scan_in[11]``, ``scan_out[8]`` to ``scan_out[11]``
     - south
     - M5
     - x 289.836 to 291.180, the input and output of each chain in turn
   * - ``unload_valid``, ``unload_ready``, ``unload_last``, ``unload_data``
     - south
     - M5
     - x 512.988 to 562.524
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``, ``ring_node_id``
     - north
     - M5
     - x 329.820 to 334.044
   * - ``scan_in[12]``, ``scan_out[12]``
     - north
     - M5
     - x 334.236 and 334.428
   * - ``scan_in[0]``, ``scan_in[1]``
     - west
     - M4
     - y 332.892 and 333.084 (tile row 0)
   * - ``scan_in[2]``, ``scan_in[3]``
     - west
     - M4
     - y 255.708 and 255.900 (tile row 1)
   * - ``scan_in[4]``, ``scan_in[5]``
     - west
     - M4
     - y 178.476 and 178.668 (tile row 2)
   * - ``scan_in[6]``, ``scan_in[7]``
     - west
     - M4
     - y 101.244 and 101.436 (tile row 3)
   * - ``scan_out[0]`` to ``scan_out[7]``
     - east
     - M4
     - the heights of their inputs
   * - ``VDD``, ``VSS``
     - none
     - M9
     - straps over the core (Power)

Each output is driven from a register through an output buffer, and no ready
depends on the valid or data of its own port.

Clocks
------

``core_clk`` reaches the tiles, the SRAMs and all of the top but the ring
node. The same root feeds the fabric and DMA neighbours, whose trees should be
balanced to the block's insertion below. ``ring_clk`` is asynchronous to
``core_clk``, reaches only the ring node and needs no balance with any other
clock. In scan shift both clocks run at 100 MHz, each from its pin.

The figures come from the flat clock check (scripts/insertion_delay.tcl, run
as the Makefile's ``checks`` target runs it) on the routed netlists and SPEF
of the release run release_1 (commit c9f33e9). They are late arrivals from
the ``core_clk`` pin, with the constraints' port driver and 5% derate, over
97,495 flops (86,640 of them in the tiles) and the 8 SRAM clock pins. Skew is
taken over the flops alone, because the tree may clock the SRAMs early.

=================  ==========================  =======
corner             flops, earliest and latest  skew
=================  ==========================  =======
SS, 0.63 V, 100 C  484.3 and 562.7 ps          78.4 ps
TT, 0.70 V, 25 C   not run                     not run
FF, 0.77 V, 0 C    320.4 and 393.2 ps          72.7 ps
limit              595 ps                      100 ps
=================  ==========================  =======

The check takes SS and FF only and was not run at TT. The Liberty check of
the same run compares the views with flat timing at all three corners from
the clock edge without derates, and reads ``core_clk`` at the flops 436.4 to
535.8 ps at SS, 347.2 to 432.9 ps at TT and 291.9 to 374.5 ps at FF. For
balancing, the NPU's clock tool reads the clock tree arcs of ``core_clk`` in
the released Liberty views, which hold the block's insertion without derate
at each corner. Their rising-edge values, from the smallest to the largest input
slew of the tables (0 to 306 ps), are:

======  =========================  =========================
corner  shortest path (to a flop)  longest path
======  =========================  =========================
SS      405.7 to 447.7 ps          503.1 to 543.0 ps
TT      328.7 to 358.3 ps          413.3 to 440.6 ps
FF      280.2 to 301.0 ps          362.1 to 380.8 ps
======  =========================  =========================

Port timing
-----------

Each budget is the part of the cycle that the NPU may use outside the block,
counted from the mean clock arrival at the block's port registers. For an
input it is the latest time after the clock edge at which data may reach the
pin, and for an output the time that the NPU needs from the pin to its
capturing edge. The minimum is 0 for all of them. An input may change right at
the clock edge and an output needs no hold beyond it.

=========  ==================================================  ===  =======
interface  ports                                               dir  budget
=========  ==================================================  ===  =======
command    ``cmd_valid``, ``cmd_data``                         in   550 ps
command    ``cmd_ready``                                       out  550 ps
load       ``load_valid``, ``load_data``                       in   400 ps
load       ``load_ready``                                      out  400 ps
unload     ``unload_valid``, ``unload_data``, ``unload_last``  out  400 ps
unload     ``unload_ready``                                    in   400 ps
interrupt  ``irq_fault``                                       out  500 ps
ring       ``ring_in_valid``, ``ring_in_data``,                in   2.25 ns
           ``ring_node_id``
ring       ``ring_out_valid``, ``ring_out_data``               out  2.25 ns
=========  ==================================================  ===  =======

The ring ports are timed on ``ring_clk`` and all others on ``core_clk``. In
the functional mode ``scan_enable``, ``scan_in`` and ``scan_out`` have 500 ps,
though ``scan_enable`` is held low there and the chains are ignored. In scan
shift each port has 2.0 ns each way at the 10 ns period, chain 12 on
``ring_clk`` and the other chains on ``core_clk``. ``scan_enable`` has its
2.0 ns against both clocks there and is timed to every scan-enable pin and
clock-gate test enable. Inputs are taken as driven
by a BUFx4_ASAP7_75t_R and outputs as loaded with 10 fF. ``irq_fault`` is a
level.

The hand-off SDC of each mode and corner holds the budgets with the mean
arrival resolved to a number: the clock arrival at the port register that
the constraints take for the mean, early and late, as the timer reads it with
the derates. In the hand-off of release_1:

=====  ======  ========================  ========================
mode   corner  ``core_clk``, early/late  ``ring_clk``, early/late
=====  ======  ========================  ========================
func   SS      435.6 / 507.0 ps          99.9 / 117.7 ps
func   TT      345.2 / 399.3 ps          72.7 / 85.0 ps
func   FF      294.0 / 338.8 ps          57.9 / 67.4 ps
shift  SS      432.5 / 502.7 ps          99.9 / 117.7 ps
shift  TT      342.3 / 396.9 ps          72.7 / 85.0 ps
shift  FF      291.8 / 335.9 ps          57.9 / 67.4 ps
=====  ======  ========================  ========================

An input's latest arrival in the SDC is its budget plus the late arrival
(1,057.0 ps for ``cmd_valid`` at SS), and its earliest is the early arrival.

Power
-----

The supply pins are the block's M9 straps. They run north to south over the
height of the core and are 2 um wide. The straps of each rail are 50 um apart
and the two rails alternate 25 um apart, with 11 VDD straps centred at
x = 37.58 + 50n um and 12 VSS straps at x = 12.58 + 50n um.

The block's analysis assumes that it is fed like a flip-chip block, from bumps
on a 50 um grid for each rail, with the VSS grid offset from the VDD grid by
25 um in both directions. Each bump feeds a pad-sized stretch of 16 um of the
strap below it, centred at y = 12.5 + 50n um on the VDD straps and at
y = 37.5 + 50n um on the VSS straps. The NPU's bumps must feed every strap at
least that often, because single-point feeds at the same pitch would raise
the drop to about 2.7% (finding R9 of the Khaki-MMA design review).

The static drop inside the block is limited to 2% of the supply per rail,
counted from the bumps. The drops of the two levels add, so the tile keeps
0.5% and the top 1.5%, and the NPU's own drop up to the bumps comes on top.
The analysis takes 9 mW for each 256x256 SRAM and 5 mW for each 256x128 SRAM.
In the release run release_1 the block's drop reads 1.06% on VDD and
0.82% on VSS at the top and 0.17% in the tile, and its power at TT with the
activity of the testbench's sustained workload 248.6 mW at the top and 9.1 mW
in the tile alone, all estimates on the SRAMs' stated power.

SRAM models
-----------

The kit's SRAMs come with a typical Liberty view and a LEF, and with no
layout. Every corner reads the typical view, with a 10% derate on the SRAM
cells either way. These figures therefore are estimates:

* setup and hold of every path into or out of an SRAM, at SS and FF, and the
  arcs of the block's Liberty views that pass through an SRAM;
* the IR drop and the power, which take the SRAMs' power as stated above;
* DRC and LVS over the SRAMs, which the GDS holds as abstracts (pins and
  obstructions) and the checks treat as black boxes.

Scan
----

The block has 13 scan chains. ``scan_in[n]`` and ``scan_out[n]`` are the ends
of chain n. Each tile holds two chains, of 2,708 and 2,707 flops, and chain
2r + c of the block runs through tile chain c of the four tiles of tile row
r. The top's own flops form chains 8 to 12, stitched by location and clock
tap. The lengths below are those that the scan shift check of release_1
counted on the routed netlists.

==========  ===========================================  ============  ===========  ============
chain       contents                                     clock         flops        ends
==========  ===========================================  ============  ===========  ============
0, 2, 4, 6  tile chain 0 through the four tiles of tile  ``core_clk``  10,832 each  west, east
            row 0, 1, 2 or 3, from west to east
1, 3, 5, 7  tile chain 1, the same way                   ``core_clk``  10,828 each  west, east
8           the top's ``core_clk`` flops, westernmost    ``core_clk``  2,700        south, south
            quarter
9 to 11     the other three quarters, from west to       ``core_clk``  2,701 each   south, south
            east
12          the ring node                                ``ring_clk``  152          north, north
==========  ===========================================  ============  ===========  ============

The scan flops have an inverting output only, so every stage inverts. A chain
with an odd number of flops (9 to 11) returns its pattern inverted.

To shift, the tester

#. holds ``core_rst_n`` and ``ring_rst_n`` high throughout, so that the reset
   synchronizers, which are not on the chains, stay released;
#. raises ``scan_enable``, which opens every clock gate through its test
   enable;
#. runs both clocks at 100 MHz, each from its own pin, for the length of the
   longest chain (10,832 cycles, about 108 us, to load chains 0 to 11, and 152
   ring cycles for chain 12).

``scan_enable`` may change only while both clocks run at the shift period or
are stopped, because the sign-off times its paths in the 10 ns shift cycle. In functional
mode ``scan_enable`` is held low and ``scan_in`` is ignored.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, so the NPU's reset controller need not align
the release with either clock. Both clocks must run while a reset is
asserted, because the flops behind the synchronizers reset on clock edges.

==============  ================================  ===================================
reset           clears                            minimum length
==============  ================================  ===================================
``core_rst_n``  the whole core domain, registers  32 ``core_clk`` and 4 ``ring_clk``
                and error log included            cycles, 32 ns at the nominal clocks
``ring_rst_n``  the ring node alone               4 ``ring_clk`` cycles, 20 ns
==============  ================================  ===================================

At power-up the NPU starts both clocks, holds ``scan_enable`` low and
``ring_node_id`` at its value, and asserts both resets in either order. Each
is held for at least its minimum length and may be released in either order.
The block accepts its first command within 8 ``core_clk`` cycles after the
core reset ends. The ring node drops a packet that begins before the third
``ring_clk`` edge after ``ring_rst_n`` rises, may drop one that begins at the
third, and answers every request with an error until it has seen the core out
of reset, which takes at most 4 ring cycles after both resets have ended.

No port accepts a transfer while the logic behind it is in reset, and
``cmd_ready``, ``load_ready``, ``unload_valid``, ``irq_fault`` and
``ring_out_valid`` are low during a reset of their domain. A ring reset alone
never changes a register.

Ring node
---------

``ring_node_id[2:0]`` is a static strap that gives the engine its node number
on the configuration ring. The NPU ties it to a number that no other node on
the ring has. It must be stable before ``ring_rst_n`` is released and must
not change afterwards. It is timed as one more ring input.

The ring master must keep these rules:

* Only one request may be unanswered on the whole ring. The master sends a
  packet only after the answer to its previous request has come back, or the
  request itself for a node number that no node has.
* At least one idle cycle separates two packets.
* The last byte of an answer leaves the node within 40 ring cycles of the
  last byte of its request, except for a write to ``BYPASS_LO`` or
  ``BYPASS_HI``. That write is held until the blocks already started have
  left the array, about 350 ``core_clk`` cycles at K = 256, and its answer
  can take about 110 ring cycles. The master waits for it like any other.
* A request cut short by an idle cycle is dropped without an answer, so the
  master needs a time-out longer than those bounds.
* During a core reset each request gets an error answer, and so does each
  request after a ring reset until the node has seen the core out of reset.
