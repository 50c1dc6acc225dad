Khaki-MMA integration notes
===========================

Khaki-MMA is delivered as one hardened block, ``khaki_mma``, for the NPU of
the SoC, which holds eight of them. Inside it sixteen copies of the hardened
tile ``mma_tile`` sit under a top level with eight SRAMs. The block is about
580 x 470 um on ASAP7 and runs ``core_clk`` at 1.0 GHz and ``ring_clk`` at
200 MHz. Its behaviour at the ports is specified in the Khaki-MMA interface,
and these notes cover what the NPU's top level needs to place, clock, power
and test it. The README gives the measured figures and states what is not yet
signed off.

Views
-----

The Makefile builds all views from a clean checkout.

=========  =========================  ==============================================
view       corners or modes           notes
=========  =========================  ==============================================
GDS        none                       the top with the tile and SRAM layouts merged
LEF        none                       signal pins on the die edge, power pins on the
                                      M9 straps, obstructions elsewhere
Liberty    SS (0.63 V, 100 C),        functional mode, arcs from the clock pins, so
           TT (0.7 V, 25 C),          they include the block's own insertion
           FF (0.77 V, 0 C)
netlist    none                       Verilog of the top and of the tile, which the
                                      top instantiates 16 times
SPEF       one for each level         the tile's is read at each of its instances
SDC        ``func`` and ``shift``     clocks, port budgets and case analysis on
                                      ``scan_enable`` for each mode
=========  =========================  ==============================================

The SRAMs have typical Liberty only. Inside the block they are timed with a
10% derate, and figures that rest on them are estimates.

Pins
----

All signal pins are on the north or south edge.

==============================================  =====  ===========================
ports                                           edge   position
==============================================  =====  ===========================
``load_valid``, ``load_ready``, ``load_data``   south  west end
``cmd_valid``, ``cmd_ready``, ``cmd_data``      south  middle
``unload_valid``, ``unload_ready``,             south  east end
``unload_data``, ``unload_last``
``irq_fault``                                   south  between command and unload
``core_clk``, ``core_rst_n``                    south  middle, beside the command
``scan_enable``, ``scan_in``, ``scan_out``      south  between load and command
``ring_in_valid``, ``ring_in_data``,            north  beside the ring node
``ring_out_valid``, ``ring_out_data``,
``ring_clk``, ``ring_rst_n``, ``ring_node_id``
==============================================  =====  ===========================

Each output is driven straight from a register, and no ready depends on the
valid or data of its own port.

Clocks
------

``core_clk`` reaches the tiles, the SRAMs and all of the top but the ring
node. Its insertion delay from the block's clock pin to any flop or SRAM clock
pin, through the hierarchy, is at most 595 ps, and its skew at most 100 ps.
The same root feeds the fabric and DMA neighbours, which should be balanced to
the block's insertion as the Liberty views give it. ``ring_clk`` is
asynchronous to ``core_clk`` and reaches only the ring node, and needs no
balance with any other clock.

In scan shift both clocks run at 100 MHz, each from its pin.

Port timing
-----------

Each budget is the part of the cycle that the NPU may use outside the block,
counted from the mean clock arrival at the block's port registers. For an
input it is the latest time after the clock edge at which data may reach the
pin, and for an output the time that the NPU needs from the pin to its
capturing edge. The minimum is 0 for all of them. An input may change right at
the clock edge and an output needs no hold beyond it.

=========  ====================================================  =====  =========
interface  ports                                                 dir    budget
=========  ====================================================  =====  =========
command    ``cmd_valid``, ``cmd_data``                           in     550 ps
command    ``cmd_ready``                                         out    550 ps
load       ``load_valid``, ``load_data``                         in     400 ps
load       ``load_ready``                                        out    400 ps
unload     ``unload_valid``, ``unload_data``, ``unload_last``    out    400 ps
unload     ``unload_ready``                                      in     400 ps
interrupt  ``irq_fault``                                         out    500 ps
ring       ``ring_in_valid``, ``ring_in_data``                   in     2.25 ns
ring       ``ring_out_valid``, ``ring_out_data``                 out    2.25 ns
=========  ====================================================  =====  =========

The ring ports are timed on ``ring_clk`` and all others on ``core_clk``. In
scan shift each port has 2.0 ns each way at the 10 ns period. Inputs are taken
as driven by a BUFx4_ASAP7_75t_R and outputs as loaded with 10 fF.
``ring_node_id`` is a static strap, and ``irq_fault`` is a level.

Power
-----

M8 and M9 carry power only, and signals use M1 to M7, which leaves no layer
for an NPU wire across the block. The power pins are the block's M9 straps of
VDD and VSS.

The block's analysis assumes that it is fed like a flip-chip block, through
pad-sized contacts (about 16 um of M9 strap) on a 50 um pitch for each rail.
Single points at that pitch would raise the drop to about 2.7%. The static
drop inside the block stays within 2% of the supply per rail, split as 0.5% in
the tile and 1.5% at the top, and the NPU's own drop up to the feeds comes on
top of that. The analysis takes 9 mW for each 256x256 SRAM and 5 mW for each
256x128 SRAM.

Scan
----

The block has 13 scan chains. ``scan_in[n]`` and ``scan_out[n]`` are the ends
of chain n.

=====  ============================================  ============
chain  contents                                      clock
=====  ============================================  ============
0-7    chain n mod 2 of tile row n div 2, through    ``core_clk``
       the four tiles of that row from west to east
8-11   the top's own flops                           ``core_clk``
12     the ring node                                 ``ring_clk``
=====  ============================================  ============

To shift, the tester raises ``scan_enable``, runs both clocks at 100 MHz and
holds ``core_rst_n`` and ``ring_rst_n`` high throughout, so that the reset
synchronizers, which are not on the chains, stay released. All clock gates are
open while ``scan_enable`` is high. In functional mode ``scan_enable`` is held
low and ``scan_in`` is ignored. The Khaki-MMA design specification (Scan and
test) gives the planned chain lengths.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer inside the block, so the NPU's reset controller need not align
the release with either clock. Both clocks must run while a reset is
asserted, because the flops behind the synchronizers reset on clock edges.

================  ==================================  ================================
reset             clears                              minimum length
================  ==================================  ================================
``core_rst_n``    the whole core domain, registers    32 ``core_clk`` and 4
                  and error log included              ``ring_clk`` cycles
``ring_rst_n``    the ring node alone                 4 ``ring_clk`` cycles
================  ==================================  ================================

No port accepts a transfer while the logic behind it is in reset, and
``cmd_ready``, ``load_ready``, ``unload_valid``, ``irq_fault`` and
``ring_out_valid`` are low during a reset of their domain. The block accepts
its first command within 8 ``core_clk`` cycles after a core reset ends. A ring
reset alone never changes a register. ``ring_node_id`` must be stable before
``ring_rst_n`` is released.

Ring master
-----------

The ring master must keep these rules:

* Each node on the ring has its own ``ring_node_id``.
* Only one request may be unanswered on the whole ring. The master sends a
  packet only after the answer to its previous request has come back, or the
  request itself for a node number that no node has.
* At least one idle cycle separates two packets.
* An answer comes back within 40 ring cycles, except that of a write to
  ``BYPASS_LO`` or ``BYPASS_HI``. That write is held until the blocks already
  started have left the array, about 350 ``core_clk`` cycles at K = 256, and its answer can take about 110 ring cycles. The master waits for it like any
  other.
* A request cut short by an idle cycle is dropped without an answer, so the
  master needs a time-out longer than those bounds.
* During a core reset each request gets an error answer, and so does each request after a ring reset until the node has seen the core out of reset.
