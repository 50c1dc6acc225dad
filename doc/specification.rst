Khaki-MMA design specification
==============================

Khaki-MMA is an output-stationary INT8 systolic matrix engine, one of eight
in the NPU of an automotive ADAS SoC. Each command computes one 16 x 32 block
of 32-bit sums, C = A x W, over a depth K of 1 to 256. We build it on ASAP7 as
sixteen copies of one hardened tile in a 4 x 4 grid, under a top level that
holds the eight SRAMs, the operand feeders, the drain collector, the
sequencer, the configuration registers and the ring node. It must close at
1.0 GHz at SS, 0.63 V and 100 C with 5% OCV, and meet hold at FF.

What the engine shows at its ports and registers is given in the Khaki-MMA
interface, which this document does not repeat. Here we describe how the
engine is built and why its sizes and budgets are what they are.

Levels and names
----------------

======  =============  ===================================================  =================
level   module         contents                                             planned cells
======  =============  ===================================================  =================
tile    ``mma_tile``   4 x 9 PEs (8 columns and a spare), column bypass,    26,000
                       weight remap, injection decode
top     ``khaki_mma``  16 tiles, 8 SRAMs, row and column feeders, drain     33,600 of its own
                       collector, sequencer, load and unload units,
                       configuration registers, ring node
======  =============  ===================================================  =================

The whole engine is about 450,000 cells (16 x 26,000 + 33,600). The top's
figure is the count by unit under Sizing, which replaces a first estimate of
17,000. The tiles are instances ``u_tile_<r>_<c>``, with r counting tile rows
from the north and c tile columns from the west. The top's ports are grouped
by the prefixes ``cmd_``, ``load_``, ``unload_``, ``irq_``, ``ring_`` and
``scan_``.

The rows per tile are one constant of the package (``ROWS``). We plan 4, and 3
is accepted, with MACs and throughput in proportion. The figures below are for
4 rows.

Clocks, modes and resets
------------------------

============  ============================  =================================
clock         period                        reaches
============  ============================  =================================
``core_clk``  1.0 ns                        tiles, SRAMs and all of the top
                                            but the ring node
``ring_clk``  5.0 ns, asynchronous to       ring node
              ``core_clk``
============  ============================  =================================

``core_clk`` is the command clock of the chip's LPDDR5-8000 channels and also
clocks the NPU fabric. The engine has two modes. In ``func`` both clocks run
at their own periods and ``scan_enable`` is low. In ``shift`` both clocks run
at 10 ns and ``scan_enable`` may change, so its own paths to the scan-enable
pins and clock-gate test enables are timed in that cycle.

The resets ``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a synchronizer in its own domain. The
other flops take their domain's synchronized reset as a synchronous input, and
only control flops (valids, states, counters, configuration) are reset. Each
tile gets a registered copy of the core reset from the top. What each reset
clears is described under Configuration ring and resets.

Data flow
---------

Activation row i and weight column j of depth index k meet in PE (i, j) in
cycle t0 + k + i + j. The row feeder reads one activation word (one k for 16
rows, 8 bits each) a cycle from the active activation buffer, appends the
mod-3 residue of each byte and delays row i by i cycles. The column feeder
does the same with one weight word (32 columns) and delays column j by j
cycles. The flags ``valid``, ``first`` and ``last`` travel east with the
activations, and a ``valid`` travels south with the weights so that idle
registers can be clock-gated. Activations move one PE east and weights one PE
south every cycle, across tile boundaries too.

PE pipeline
~~~~~~~~~~~

=============  ==========================================  ======
stage          holds                                       flops
=============  ==========================================  ======
operand        activation 8, residue 2, valid, first,      24
               last, weight 8, residue 2, valid
product        signed 16-bit product, its residue, flags   about 21
accumulator    32-bit sum, its residue, flags              about 36
drain          drain register and drain pipeline           70
               register, each 32 data, 2 residue, valid
=============  ==========================================  ======

The operand stage passes the activation east and the weight south. The
product stage holds the product and the product of the operand residues,
mod 3. The accumulator takes the product alone when ``first`` is set and adds
it to the sum otherwise, and its residue follows the same rule, mod 3.

The accumulate loop runs from the product register through the add and the
first-of-block select back to the accumulator, in one cycle. It cannot be
pipelined, and it decides whether 1.0 GHz closes (see Clock, power and timing
budgets). Nothing else is allowed into it. When the accumulator holds the
block's last sum, the sum and its residue are copied into the drain register
on the next edge, and the error injection is applied on that copy, outside
the loop.

At K = 256 the sum stays far inside 32 bits. A product is at most 128 x 128 =
2^14 in magnitude, so 256 of them stay below 2^22, and no rounding or
saturation ever occurs.

Drain and start gap
~~~~~~~~~~~~~~~~~~~

Each row's drain chain runs east through the drain register and the drain
pipeline register of each active PE, across the four tiles of the row, and
shifts every cycle with a valid bit. PE (i, j) writes its drain register at
W + j, where W = t0 + K + 2 + i, and takes the empty slot that is passing at
that moment. A slot needs two cycles per PE, so the result of column j leaves
the grid's east edge at W + 63 - j. A row's 32 results therefore leave on 32
consecutive cycles, column 31 first, and row i runs one cycle behind
row i - 1.

Slots are fixed by when blocks finish, not when they start. Block n + 1 must
start at least K(n) cycles after block n, because its first product replaces
the sum in the accumulator, and it must finish at least 32 cycles after block
n, or a PE's write lands in a slot that block n still uses. The sequencer
leaves a start gap of

   max(K(n), K(n) - K(n+1) + 32)

cycles. Take a K = 256 block followed by a K = 4 block. Started 256 cycles
apart they would finish only 4 cycles apart, and column j of the second block
would overwrite the slot of the first block's column j - 4. With the rule the
second block starts 284 cycles after the first, and its results follow
directly behind. A string of short blocks runs at one block every 32 cycles.

A single drain register per PE would have to wait for the row's last PE and
then shift all 32 results out under one enable that reaches across four tiles
in a cycle, 64 cycles a block. The second register costs 35 flops per PE
(1,260 a tile), and we pay that instead.

A drain slot carries 32 data bits, 2 residue bits and a valid bit. The drain
collector on the grid's east edge delays the first three rows of each tile
row by 3, 2 and 1 cycles so that the four rows line up, checks each value
against its residue, and writes one 128-bit word (four rows of one column)
per cycle into that tile row's result buffer. The drain never stalls.

Memories
--------

All eight memories are kit SRAMs behind the project's wrappers
(``mma_sram_256x128`` and ``mma_sram_256x256``). Each is single port with one
cycle of read latency. Their Liberty is typical only, so sign-off derates them
by 10%, and figures that rest on them are estimates.

==============================  ====================  =============  ==========================  ===========================
buffers                         macro                 size (um)      word                        placed
==============================  ====================  =============  ==========================  ===========================
2 activation, ping-pong         ``fakeram_256x128``   16.7 x 84      one k for 16 rows           west edge, north end
2 weight, ping-pong             ``fakeram7_256x256``  33.3 x 84      one k for 32 columns        north edge, west end
4 result, one per tile row      ``fakeram_256x128``   16.7 x 84      one column for 4 rows       east edge, beside its row
==============================  ====================  =============  ==========================  ===========================

All pins of these macros are on the west edge, on M4. The macros are mirrored
to face the logic they serve, and not rotated. The activation buffers are
mirrored to face east, toward the row feeder. The two weight buffers face each
other across the column feeder's origin. The result buffers face west, toward
the collector, unmirrored. A result buffer holds 8 block slots of 32 words.

Commands, loads and throughput
------------------------------

The command port takes loads, computes and unloads, which run in three
in-order queues and meet only through the states of the buffers and slots. The
Khaki-MMA interface (Buffers, slots and order of execution) gives the state
changes and the rules of who waits for whom. Two of those rules shape the
design:

* A compute names a release bit for each of its buffers. After the block's
  last read a buffer becomes free if its bit is set and returns to loaded
  otherwise. That is how one weight block serves four activation blocks, and
  how a compute can reuse a buffer that the compute before it still reads.

* A result slot is free, filling, full or unloading, and a compute waits for a
  free slot. Unload reads give way to collector writes in the same result
  buffer, because the drain never stalls.

The activation buffers set the rate. At K = 256 a block reads 256 activation
words in 256 cycles, and the next block's 256 words must be written into the
other buffer in the same time, so the idle activation buffer is written on
every cycle. A 256-bit load beat carries two activation words, which take two
write cycles, or one weight word. Because the beats carry no type, a load
opens both of its transfers when it starts, and its beats come activation,
activation, weight while both have beats left, then the rest of the longer
one. A two-beat skid lets each weight beat through while the activation buffer
keeps writing.

In steady state each load brings one activation block and a quarter (64 words)
of the next weight block, into the weight buffer that the running group of
four blocks does not use. The first load brings a whole weight block. Four
blocks need 512 activation beats and one weight block 256, exactly 2 to 1. The
load port is then busy 768 of 1,024 cycles and the unload port (64 beats a
block) 256. The Khaki-MMA interface (Host load schedule) gives the sequence.

Each activation buffer is read for 256 cycles and written for 256 cycles in
each pair of block periods, with two hand-overs (last read to first write, and
last write to first read). With h cycles for each hand-over, the block period
is P = 256 + h. The workload runs 16 blocks at K = 256, each weight block used
for four activation blocks, and counts 16 x 16 x 32 x 256 = 2,097,152 MACs
from the first to the last MAC cycle of the array. PE (15, 31) finishes 46
cycles after PE (0, 0), which makes the window 15 P + 256 + 46 cycles.

==========================  ==========  ===============
block period P              window      MACs per cycle
==========================  ==========  ===============
260 (h = 4, planned)        4,202       499.1
268 (h = 12, allowed)       4,322       485.2
271 (h = 15, limit)         4,367       480.2
272 (h = 16)                4,382       478.6, too few
==========================  ==========  ===============

The requirement is at least 480 of the 512 MACs a cycle, a ratio of 0.9375.

Spare column, error injection and residues
------------------------------------------

Each tile has a register field (enable and physical column 0 to 7) that marks
one of its columns faulty. Each physical column p takes its activation and
drain inputs from column p - 1, or from p - 2 when p - 1 is the faulty one,
through a 2:1 mux, and the hop across a bypassed column also takes one cycle.
Weight pins carry logical columns. The tile remaps them to physical columns at
its north edge (physical p takes logical p below the faulty column and p - 1
above it) and back at its south edge. The spare, physical column 8, takes the
last logical position when a fault is set and is clock-gated otherwise. The
selects are static, but every bypass path is timed as one cycle, with no
exception on it.

A write to the bypass map is held, with its ring answer, until the array and
the drain are empty, because a change in mid-block corrupts results in a way
that the residue check cannot see. While the write is pending, no compute
starts until the new map has reached the tile's registers. The write then
completes in bounded time even with a full compute queue. It waits only for
the blocks already started, and the last of them leaves the drain about K + 90
core cycles after its first read (4 cycles of read, feeder and hop, K + 17 to
the drain write of PE (15, 0), 63 along the row and a few in the collector).

The spare column's clock gate, and any other gate in front of control flops,
is forced open while the tile's reset is asserted. The valid flags behind them
reset synchronously and would otherwise keep whatever they held, so a stale
drain slot could leave the spare when it is enabled again.

The error-injection register names a logical row (0 to 15), column (0 to 31)
and bit (0 to 31). The top decodes it to a strobe for one tile, with row,
column and bit fields common to all tiles. The tile keeps the logical column
and finds the physical PE through the bypass map in force when the block
completes, so a bypass write between the arm and the block still hits the
named position. That PE flips the chosen bit of its sum as it copies the sum
into the drain register, in the next block it completes, once. The residue
that travels with the value is the accumulator's. The flip changes the value
by 2^b, which is 1 or 2 mod 3 and never 0, and the collector therefore logs
the injected row and column.

The feeders and the collector work out residues the same way. A value v of n
bits with unsigned reading u and sign bit s has v = u - s 2^n, and 2^8 and
2^32 are both 1 mod 3, which makes the residue of v equal to
(u mod 3 - s) mod 3. Residues are kept as 0, 1 or 2.

Configuration ring and resets
-----------------------------

The ring node is the only logic on ``ring_clk``. It takes bytes on
``ring_in_data`` with ``ring_in_valid`` and drives ``ring_out_data`` with
``ring_out_valid``. It consumes the packets addressed to its ``ring_node_id``
strap and forwards all other bytes unchanged one cycle later. Forwarding is
never delayed, and an answer waits in the node until its input is idle. Only
one request may be unanswered on the whole ring, and the master waits for each
answer, that of a held bypass write included, before it sends another packet.
With that rule no byte can arrive while a node sends its answer. The packet
format and the master's rules are in the Khaki-MMA interface (Configuration
ring).

The registers (bypass map, injection, error log, control, activity count) live
on ``core_clk``. A ring access crosses through one request and acknowledge
handshake with two-flop synchronizers. The address and data registers have no
reset and change only while request and acknowledge are both low, and the core
acts only on a rising request. The answer's data and error bit have no reset
either and are written with the acknowledge, so a core reset that begins after
the node's synchronizer has taken the acknowledge leaves the node reading the
core's answer, and a refused access stays an error. Of the crossing, a ring reset clears only the
request flop, and a ring reset alone changes no register. A core reset clears
the whole core domain, configuration included. The ring side keeps a
synchronized copy of the core's reset state, which starts as in reset, and the
node answers with an error until it has seen the core out of reset.

The minimum reset lengths follow from what each reset must clear. A core reset
reaches the top's flops at once through its synchronizer and the tiles one
edge later through their reset registers, and one more edge clears them, so a
few core cycles would do. The 32 core cycles of the Khaki-MMA interface
(Resets) leave wide margin. A core reset must also last 4 ring cycles, so that
the ring side sees the core in reset (up to three ring edges through its
synchronizer) and drops a pending request before the core leaves reset.
Otherwise the core would find the request still high after reset and act on
it. A ring reset needs its synchronizer and one clearing edge, which 4 ring
cycles cover.

No port accepts a transfer while the logic behind it is in reset.

Sizing
------

The tile's size is set by its PEs, and its outline is derived under
Floorplan. The top's own logic is mostly registers, so its size follows from
the register bits of each unit. The library has no flop with a load enable. A
register bit is therefore a DFFHQNx1 and the INVx1 on its inverted output,
two cells, and a bit that must hold its value also takes an AO32x1 in front
of its D input. The feeders' skew stages hold their value by clock gating
instead, with one ICGx1 for each stage, so each of their bits is two cells.

The figures below count the netlist of the synthesis of commit 0460d25
(top_signoff_2), which every top build since the RTL freeze has repeated byte
for byte. The netlist is flat, but each cell keeps the instance name of its
unit. Each flop's output inverter and hold mux are counted with the flop's
unit, every other cell with the unit in its name, and cells with top-level
names are the glue. The column of flops by RTL is counted from the source, as
described below the table.

==========================================  =======  ======  =========  =====  =====  ======  ======
unit (instance)                             flops    flops   output     hold   clock  other   cells
                                            by RTL           inverters  muxes  gates  logic
==========================================  =======  ======  =========  =====  =====  ======  ======
column feeder (``u_col_feeder``)            4,577    4,577   4,577      0      33     760     9,947
row feeder (``u_row_feeder``)               1,299    1,299   1,297      0      17     421     3,034
drain collector (``u_collector``)           1,562    1,546   1,507      1,417  0      2,453   6,923
load unit (``u_load``)                      1,658    1,658   1,510      1,432  0      882     5,482
unload unit (``u_unload``)                  801      801     783        775    0      1,055   3,414
command stage (``u_cmd_stage``)             132      86      85         83     0      0       254
sequencer (``u_sequencer``)                 520      520     483        405    0      824     2,232
configuration registers (``u_config``)      189      189     188        130    0      203     710
ring node (``u_ring``)                      152      152     147        118    0      148     565
reset synchronizers (27, two flops each)    54       54      51         0      0      0       105
glue                                        127      127     123        0      0      640     890
SRAM wrappers (8, one macro each)           0        0       0          0      0      0       0
total                                       11,071   11,009  10,751     4,360  50     7,386   33,556
==========================================  =======  ======  =========  =====  =====  ======  ======

The registers with their inverters and hold muxes come to 26,120 cells, 78%
of the top, which is why the first estimate of 17,000 could not hold. Of the
11,009 flops, 10,855 are on ``core_clk`` and 154 on ``ring_clk`` (the ring
node and its reset synchronizer).

*Feeders.* Weight column j must reach PE row 0 j cycles after column 0, so
lane j of the column feeder passes j skew stages and then its own output
register, (j + 1) x 8 bits. Over the 32 lanes that is 8 x (1 + 2 + ... + 32)
= 4,224 bits. The output register of each lane also holds the 2-bit residue
of its byte (64 bits in all). The residue is formed on the way into that
register, so the skew stages carry 8 bits and not 10. With the entry
register of one weight word (256 bits) and 33 valid bits, the column feeder
has 4,577 flops. The row feeder is built the same way over 16 lanes, with
8 x 136 = 1,088 skew and output bits, 32 residue bits, a 128-bit entry
register with its three flags, and a 48-bit chain of valid, first and last,
1,299 flops in all. The skew and output bits of both feeders are 5,312 flops
and about 10,600 cells, nearly a third of the top. Each stage has one clock
gate for all of its lanes, and with the two entry registers' gates these 50
are the top's only clock gates.

*Drain collector.* Row r of a tile row leaves the grid r cycles after its
row 0, so row r is held 4 - r stages, 10 for each tile row and 40 in all.
Each stage is a 34-bit value and residue with a valid bit, 1,400 flops. The
slot queue (8 x 3, a 3-bit tail and a 4-bit count for each tile row), the
column counters and queue heads (4 x 8), the write addresses (4 x 8), and the
residue check, error log and block-done flag (55) bring the RTL to 1,562.
Synthesis removes the four 4-bit queue counts, which only assertions read,
and leaves 1,546. The alignment registers load only on a valid, so nearly
every collector bit has a hold mux. About 2,100 of its other cells are the sixteen residue checks, one for
each aligned 32-bit value.

*Load and unload units.* The load unit registers each 256-bit beat at the
port (268 flops with address and flags) and once more on the bus up the west
edge (268). Weight beats go to a weight write register (266), and activation
beats to a two-beat skid (536) and a hold register for the high word (139)
ahead of the activation write register (138). The transfer counters and
flags take 43, which gives 1,658. The unload unit holds 776 flops in its
three-entry output queue (the port register and a two-beat skid) and 25 in
its read control. Nearly every bit of both units holds its value while waiting, so they pay
three cells a bit.

*Command stage and sequencer.* The command stage is two 64-bit entries with
pointers and a level, 132 flops. Bits 22:0 of every command are reserved and
never read, so synthesis keeps 41 bits of each entry, 86 flops. The
sequencer has 291 flops in its queues (four loads of 37 bits, four computes
of 15, four unloads of 3, eight blocks in flight of 3 and two open-buffer
queues, each with pointers and level), 42 in its command input register,
24 of buffer and slot states, 74 of activity count and 17 of start gap. The
read stream, block start, load start and unload start registers and the
command ready flag take the other 72, 520 in all.

*Configuration registers and ring node.* The configuration registers hold
the bypass map (64), a held bypass write (33), the injection value and the
decoded tile strobes (48), the read answer with its acknowledge and error
(34), and the handshake and control flags (10), 189 flops. The ring node
holds the packet being received (49), the request to the core (42), the
answer waiting for a gap (46), the output byte (9), the handshake state (2)
and two synchronizers (4), 152 flops.

*Reset synchronizers and glue.* The core, ring and port resets, the eight
unit resets and the sixteen tile resets each pass a synchronizer of two
flops with an asynchronous reset, 54 flops. The glue holds the tile-row
copies of the bypass and injection fields (4 x 30 = 120 flops), the read
stream flags (5), the command stage's live flag and the interrupt flag. Of
its logic, about 390 cells select each feeder's input word from the active
operand buffer, and the rest join the units to the buffers and the ports.
The SRAM wrappers add no cells.

The locked limits plan 34,000 cells for the top's own logic. Synthesis gives
33,556, which leaves a margin of 444 cells (1.3%). The sign-off's size check
fails only above 1.5 times the planned figure, 51,000 cells with buffers and
ties aside (33,549 here). Layout then adds the clock tree and the repair and
hold buffers, and the layout of top_signoff_2 holds 50,372 cells of its own.

Floorplan
---------

The sizes below are those of the built layouts, tile_signoff_1 for the tile
and top_r10 for the top, each derived from the design's own figures.

Tile
~~~~

The tile's outline was set from its first synthesis. Its 3,745 um2 of cells,
with 5,452 flops each 0.073 um2 larger once swapped to scan flops (398 um2)
and about 50 um2 of taps, come to about 4,190 um2, which at 58% needs
7,230 um2 of core. At 1.6 to 1 that is 2,000 sites by 248 rows, or 108.00 x
66.96 um, and four rows (1.08 um) of margin on each side for the pins give a
die of 110.16 x 69.12 um, 1.59 to 1. The signed-off layout fills 57.2% of the
core after the floorplan and 60.2% once routed (tile_signoff_1).

The PEs are placed in a 4 x 9 grid of inclusive placement regions over the
core, each 12.0 x 16.7 um less a gap of 1.08 um between regions, which keeps
each PE's accumulate loop inside its region. A region has about 116 um2 of
cells at 58%, one PE. The spare is the east column. The edge muxes and the
injection decode share the space around the regions.

=============  ================================================  ======
edge           pins                                              count
=============  ================================================  ======
west           activation in (13) and drain in (35), each row    192
               at its height
east           activation out and drain out, matching the west   192
north          weight in (11) for each logical column, at its    88
               column's position
south          weight out, matching the north, and near the      110
               middle the clock, reset, bypass, injection and
               scan pins
=============  ================================================  ======

Matching positions make each tile-to-tile hop a straight wire across the
channel. West and east pins are on M4, north and south pins on M5. Signals
use M2 to M6, clock nets M4 to M6, M1 carries the cell rails, and the power
pins are M6 straps.

Top
~~~

The top's outline follows from the tile grid and the strips around it, and
the floorplan stage computes it from the abstracts. The tile pitch is the
tile plus an 8 um channel, rounded up to whole sites across and whole rows
down, which makes it 118.206 x 77.220 um and leaves channels of 8.046 um
between tile columns and 8.100 um between tile rows. The grid is then
3 x 118.206 + 110.16 = 464.778 um wide and 3 x 77.22 + 69.12 = 300.780 um
tall.

Each strip starts at the least that its contents need, with a keep-out of
2 um around each SRAM.

=====  ================================================  ==========  ==========
strip  contents at its least                             least (um)  built (um)
=====  ================================================  ==========  ==========
west   activation buffers 16.72, keep-out 2, row feeder  38.72       48.384
       20
east   collector 24, keep-out 2, result buffers 16.72    42.72       52.326
north  weight buffers 84 (the sequencer and ring node    106.00      105.840
       beside them), keep-out 2, column feeder 20
south  command, load and unload units and their pins     56.00       65.880
=====  ================================================  ==========  ==========

At their least the strips give a core of 546.2 x 462.8 um. The floorplan
counts the synthesized cells, each flop at the size of the scan flop that
replaces it (5,744 um2), and the macros (121,828 um2 of tiles and 14,013 um2
of SRAMs). At 53% they need 267,140 um2, so the west, east and south strips
grow by one margin m, from (546.2 + 2m)(462.8 + m) = 267,140 um2, which gives
m = 9.6 um. The north strip keeps its height, which the weight buffers set.
Rounded to sites and rows the core is 565.488 x 472.500 um, and 1.08 um of
margin around it makes the die 567.648 x 474.660 um (269,440 um2), within the
specification's outline of 275,000 um2. Macros, cells and taps (390 um2) fill
53.1% of the core after the floorplan (top_r10). The clock tree, repair and
hold buffers come on top of that.

The grid and its channels are a hard placement blockage, with a keep-out of
5 um around each tile, so the channels hold wires only. Both operand sources
meet in the north-west corner, where PE (0, 0) starts every block. Weight
buffer 0 sits in that corner, mirrored to face weight buffer 1 across a gap of
30.3 um centred on the grid's west edge, where the column feeder starts. The
activation buffers sit on the west edge below them, mirrored to face the row
feeder between them and the grid. Each skew chain runs away from the corner,
and the delay stages of a lane carry it to its row or column on the way. The
drain collector runs down the grid's east edge with the result buffers outside
it. A result buffer is 84 um tall against a tile row pitch of 77.22 um, so
the four stand 88 um apart about the grid's middle, and their column reaches
about 24 um past each end of the grid.

Unit regions keep the control logic where its wires are short:

* the sequencer in the north strip east of the weight buffers, beside the
  operand buffers that it addresses;
* the ring node, its reset and the configuration registers at the north edge
  east of the sequencer, by the ring pins. Left free, the configuration
  registers followed their tile pins over the whole die;
* the load unit in the south-west corner by its pins and up the west edge
  below the activation buffers, along which its bus runs;
* the command stage and the core reset synchronizers in a fence by the middle
  pins of the south edge. An inclusive region let the placer pull the stage
  into the north strip, and the command port's 550 ps then missed by 140 ps.

Crossings of the tile grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

No cell can stand over the grid or in its channels, so a signal between
units on opposite sides of the grid runs as one unbuffered wire from a
buffer at one edge to a buffer at the other. The grid is 300.8 um tall and
the keep-out adds 5 um at each end, so the shortest such span is 310.8 um.
The top has about 80 of them, all north to south over the middle of the
grid, in these groups (trial build top_r12 of an earlier form of the plan,
sign-off's extraction at SS; the final figures follow the plan below):

=================================================  =====  ============  ===========
group                                              nets   length (um)   worst slew
=================================================  =====  ============  ===========
command stage to sequencer (command word)          37     311 to 336    233.5 ps
row control registers to the tiles (bypass,        28     311 to 341    232.6 ps
injection, strobe)
configuration registers to row control registers   9      312 to 338    224.9 ps
core reset to unit and tile reset synchronizers    3      312 to 341    205.8 ps
others (ready, level, feeder flags)                4      312 to 322    208.7 ps
north clock root                                   1      328           244.0 ps
=================================================  =====  ============  ===========

The longest span follows from the extracted wire. M7 has 13.1 ohm/um and
0.101 fF/um to ground, and a span's coupling to its neighbours adds 0.018
fF/um on average and up to 0.064 fF/um in a dense bundle (86 nets over 250
um of the first routed build). Fitted over those nets, the far-end slew at SS
behind a BUFx12f to BUFx24 driver is about 1.14 R C\ :sub:`ground` + 2.09 R
C\ :sub:`coupling` (35 ps standard deviation), which grows with the square of
the length. The layout tool's own extraction splits a long wire into many more
segments than sign-off's and read its far-end slew 24 to 39% lower (259.2
against 338.9 ps and 247.7 against 404.5 ps on the two worst pins seen), so
an ECO on it could not see these misses. The ECO and the final SPEF
therefore take OpenROAD's extraction with the platform's rules, which reads
the 20 longest nets as sign-off does, and the spans are judged with
sign-off's extraction. For the slew limit of 320 ps less 10%
(288 ps) the fit allows

* 379 um with average coupling, and
* 297 um with the worst coupling seen.

A span of 311 um therefore meets the target only where its coupling stays
low. Spans on neighbouring tracks coupled up to 0.103 fF/um on the first
trial of the plan, and the whole run on it read 12 pins over the limit
(404.5 ps at worst). A buffer in the middle of the grid would halve the
span, but the channels stay wires only. A rule of twice the width and
spacing would halve the resistance and most of the coupling, but the router
draws the wires of such a rule at the default width, so the extracted
resistance of a ruled net stayed at 4,450 ohm. The plan therefore keeps
every span as short as the grid allows and apart from the others. It runs
once, at detailed placement:

* Crossings are found by the edges that a wire must cross. A tile pin on the
  grid's outer edge counts as just beyond the edge that it faces, and two
  pins beyond the same edge (a corner strip included) join along that strip
  and cross nothing. Each group of loads that a driver reaches only across
  the grid is a far load group.
* Every far load group gets a buffer at each edge. The near one (BUFx16f,
  or the driver itself where it is a buffer of BUFx16f or more with no other
  loads) drives the span alone, and the far one (BUFx12f, or the group's
  own buffer where the group is a single buffer) drives the group, so that
  each span has one driver and one load and no branch over the tiles. A
  single gate or flop as the far load gets its buffer too.
* Both buffers of each span stand on free sites just outside the keep-out
  at the two edges, on lines 1 um apart in the drivers' order about their
  mean, so that the 83 spans of top_r14 took about 90 um of the grid's 465
  um width, and the 49 of release_1 take about 50 um.
  Buffers wider than the pitch step back by a row from their neighbours.
  The two reset spans (``core_rst_sync_n`` to the unit synchronizers and a
  tile reset) get a free line on each side.
* The nets into and out of the spans are repaired once the buffers stand.
  The buffers are then locked and kept from repair, with their span nets,
  and the plan is recorded. The clock tree, the ECO and the final stage
  stop with an error if a span buffer moved or changed its cell, a span
  net changed its pins, or a crossing lies outside the plan.

The crossing check of the sign-off (``make check-crossings``) reads the
final layout and sign-off's own extraction and lists every net that crosses
the grid or runs over 250 um. It fails on a crossing that is not between two
edge buffers, a span more than 12 um longer than the shortest (310.8 um), a
span slew over 288 ps at SS, and a coupled glitch over 0.24 of the supply on
a net that ends on an asynchronous set or reset or a clock pin. The jog
allows 2 um from each keep-out, the two pins' rows and the legalization of
a buffer by two cell widths. The glitch bound is half the smallest trip
margin of the receiving flop (DFFASRHQNx1, 0.486 of the supply for a rising
clock at FF, from a slow ramp in ngspice with the kit's models), and each
net's glitch is the smaller of the charge-sharing bound C\ :sub:`c` / (C\
:sub:`c` + C\ :sub:`g`) and Devgan's bound R C\ :sub:`c` / t\ :sub:`r`,
with the driver's resistance at SS and each neighbour's fastest slew.

On the released layout (release run release_1 of commit c9f33e9, layout of
8e3fab4, sign-off's extraction at SS, read by the crossing check) the plan
leaves 49 signal spans and the north clock root. The spans are 311.8 to
313.1 um long with at most 2.3 um of jog, couple 0.0002 fF/um on average and
0.001 fF/um at most, and the worst reads 204.8 ps (``net11138``, whose
ground capacitance is 0.136 fF/um against 0.112 to 0.118 fF/um on the
others), 83.2 ps under the 288 ps target. The clock crossing reads 233.8 ps
over 329.4 um. The plan's stages have not changed since top_r14, whose
figures follow; the count of spans fell from 83 to 49 between the whole runs
top_signoff_4 and top_signoff_5, with a new synthesis of the top (33,556
cells before, 33,171 after, counted by sign-off), and the cause in the
netlist was not traced.

On the first final layout of the plan (clean build top_r14 of commit
f8d0dbb, sign-off's extraction at SS, read by the crossing check) the plan
leaves 83 signal
spans and the north clock root, all north to south. The spans are 311.9 to
313.3 um long with at most 2.5 um of jog, couple 0.0013 fF/um on average
and 0.038 fF/um at most, and the worst reads 249.2 ps (``net11583``), 38.8
ps under the 288 ps target. Taken with its own ground (0.093 fF/um) and
coupling, the fit allows that net 344 um, and it predicts 238.0 ps where
249.2 ps is read. Over the 83 spans the fit reads 8.5 ps low on average,
from 35.0 ps high to 26.5 ps low, so the worst span's 38.8 ps to the target
is more than the fit's 35 ps standard deviation and its largest low
reading. The two reset spans couple 0.075 and
0.043 fF in all, and their glitch estimate is 0.00 of the supply. Moving
the command stage north would remove the largest group, but the command
pins stay on the south edge and the stage stays beside them for the command
port's budget.

Coupled glitch at clock and reset pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The glitch check of the sign-off (``make check-glitch``) judges every net at
both levels that ends on a clock pin (flops, clock gates, the SRAMs and the
tiles' ``core_clk``) or on an asynchronous set or reset pin, together with
the nets that reach such a pin through buffers and inverters. It reads
sign-off's netlist and extraction of each level at SS and at FF, and fails
on a net over 0.24 of the supply, the limit of the crossing check above.

The victim is taken as quiet and held by its driver while every neighbour
ramps the same way. Each neighbour i injects C\ :sub:`c,i` dV/dt over its
ramp t\ :sub:`i`, the fastest slew that timing reads on it at that corner,
turned into a whole ramp from the Liberty thresholds (a 10 to 90% slew over
0.8). The check runs in two steps.

#. A screen by Devgan's bound R sum C\ :sub:`c,i` / t\ :sub:`i`, the level
   that the injected current settles to for an unending ramp, which the
   response of an RC net never passes. R is the driver's holding resistance
   plus the wire resistance to the farthest load. A net under 0.24 of the
   supply here passes.
#. Every other net is simulated on its own extraction: all its resistors,
   its grounded capacitors, the load pins' capacitance, and each coupling
   capacitor driven by its neighbour's ramp, with the driver as its holding
   resistance to ground. The linear network is solved exactly by its modes
   in Python with NumPy, one neighbour at a time, and the peaks of all
   neighbours are added at each load pin. The largest sum is the net's
   glitch. Each run first checks a single pole against (R C\ :sub:`c` /
   t)(1 - exp(-t / R C)).

The simulated peak bounds the real one for three reasons. The network is
linear, so the response to all neighbours is the sum of the responses to
each, and the sum of each one's own peak bounds every alignment of them in
the same direction, simultaneous switching included. Every neighbour swings
the whole supply at its fastest slew at that corner. The holding resistance
is the driver's chord resistance at 0.24 of the supply, where its
transistor conducts least for its voltage, since the current of a device
in its linear region grows less than in proportion to the voltage across
it. Up to the limit the real driver therefore pulls back at least as hard
as the resistor. The charge-sharing ratio (switching coupling over the
net's whole capacitance) is reported but not used, because it holds for
the net's average and not at a load beside a strongly coupled stretch of
wire (``clk_south_west_out`` at FF, 0.557 simulated against 0.530).

The holding resistances come from ngspice with the kit's transistor
netlists and models (``make holding-table`` writes
``scripts/holding_resistance.tsv``). For each cell, every state of its
inputs is set up with the output free, the clock pulsed where there is one,
and the output is then switched onto a source at 0.24 or 0.76 of the
supply. The table keeps the weakest state that holds each rail, and the
check takes the weaker rail (a tie cell its own). At SS the table reads
BUFx24 at 290 ohm, BUFx12f at 441 ohm, ICGx8DC at 496 ohm and TIEHIx1 at
6.63 kohm. The currents are read 3 ns after the switch, within 0.1% of the
operating point on the buffers. TIEHIx1 settles more slowly and reads 2.7%
under its value after 25 ns (6.63 against 6.81 kohm), so a tie net can read
up to 2.7% low. Each state is simulated in a deck of its own, because a deck of all
the states of DFFASRHQNx1 stalled at SS where a single state's time step
collapsed. A cell with a state that does not finish within the time limit
is left out of the table, and the nets that it drives fail.

A net fails if it has no section in the extraction, a driver missing from
the table, a load without a resistive path to the driver, a coupled node
outside every net, a neighbour without a slew, or a simulated peak over
Devgan's bound, which would show a fault in the solver. A line of the
extraction that does not parse fails the check.

A clock net can only take a false edge from a neighbour that switches while
the net is still quiet ahead of its own edge. A neighbour on the same clock
tree with the same polarity (traced back through buffers, inverters and the
clock input of the clock gates to one root) rises and falls with the victim
at every cycle. Where each of its edges starts no earlier than the victim's
own, its push either adds to an edge that is already under way or presses a
settled net further into its rail, so it is left out of that victim's sum
and kept as a grounded capacitance. The start of an edge is the earliest
arrival that timing reads at the driver's output at that corner, less half
a whole ramp, taken with the slowest slew for the neighbour and the fastest
for the victim, rise and fall each on their own. A neighbour of the same
tree that can start earlier still counts, as do other clocks, data nets and
every neighbour of a reset net. A neighbour whose arrival or slew cannot be
read counts in full. The check lists the neighbours that it leaves out for
each victim (``WINDOW`` lines).

Layout against glitch
^^^^^^^^^^^^^^^^^^^^^

The whole run top_signoff_5 read 17 top nets over the limit, 13 in the clock
tree and 4 in the reset tree. The clock nets that the clock stage builds by
hand had no non-default rule and ran for tens of um on neighbouring M6
tracks of the strips, beside one another and beside data; the south trunk's
two legs lay two tracks apart over 160 um (7.6 fF between them); two tie
cells stood 14.5 um from the SETN pins that they hold, through 6.6 kohm; and
two reset nets behind small repair buffers ran beside fast data. The layout
now takes four measures (flow/top/glitch_rules.tcl), chosen on the trial
builds top_r22 to top_r27:

#. A non-default rule of the default width and three times each layer's
   own spacing, four times on M6, where the strips' long runs are, on every
   net into an asynchronous set or reset pin, each net behind one through
   buffers and inverters, and every clock net above the leaves (whose loads
   are only buffers, inverters, clock gates and tiles). The leaves, which end
   on hundreds of flop pins, keep the tree builder's rule. Five spacings on
   M6 and M7, or four on M7, crowded the channels, which also carry the
   crossing plan's spans, and threw the leaves of tile row 1 into detours
   that parted adjacent tiles by 33 to 46 ps.
#. Every BUFx2 and BUFx3 that drives a reset net becomes a BUFx4f of the
   same threshold voltage, with 512 ohm of holding resistance at FF against
   983 ohm for BUFx2.
#. Each tie cell is moved beside its only load before the last legalization.
#. The south trunk's return leg is guided up at the turn on M7 to the half
   buffer's row, 6 um north of the outgoing leg, and back east along it.

The rule's routes leave the clock nets on M6 and M7 where tracks are free,
and on M4 for parts of some (up to 129 um of ``clk_south_out`` in top_r26).

In the whole run top_signoff_6 (sign-off's extraction of the tile and of the
top) the check reads:

=========  ======  ==========  ==========  ==========  ========  =======
level      corner  reset nets  clock nets  simulated   failing   worst
=========  ======  ==========  ==========  ==========  ========  =======
mma_tile   SS      0           281         0           0         0.166
mma_tile   FF      0           281         0           0         0.213
khaki_mma  SS      190         860         12          0         0.214
khaki_mma  FF      190         860         20          0         0.235
=========  ======  ==========  ==========  ==========  ========  =======

The timing windows leave out about 1,300 same-tree neighbours of some 400
clock nets at the top at each corner. The worst top net,
``clknet_0_clk_north_u_col_feeder_group7_out`` (BUFx12f) at FF, keeps 0.005
of the supply to the limit, so the margin is one of this layout, which the
check holds again on every later one. The top_signoff_5 reading of 17
failing nets (``clk_south_turn_out`` at 0.425 at FF the worst) is in its run
record.

The command, load, unload and interrupt pins are on the south edge, with load
at the west end, unload at the east end and command in the middle, together
with ``core_clk``, ``core_rst_n``, ``scan_enable``, ``irq_fault`` and the top's
chains 8 to 11. The ring pins, ``ring_node_id`` and chain 12 are at the north
edge, east of the sequencer. Chains 0 to 7 enter on the west edge and leave on
the east edge, at the height of their tile row, because each runs through the
four tiles of its row. The Khaki-MMA integration notes give the positions.
Signals use M2 to M7, clock nets M6 and M7 where their tracks are free
(see Clock), and M8 and M9 carry power only.

Clock, power and timing budgets
-------------------------------

Clock
~~~~~

Insertion from the ``core_clk`` pin to any flop must stay within 595 ps and
skew within 100 ps, because the same root feeds the fabric and DMA
neighbours. The top's tree is built by script on the placement in hand, and
the tree builder only makes the small trees below the taps. It has a trunk
from the pin to the two halves of the die, a leaf for each tile, and taps
that carry the top's registers and SRAMs.

*Trunk.* Two root buffers stand by the ``core_clk`` pin in the south strip.
One drives a lift buffer beside it, which drives the north half up the middle
channel on M7. The other drives the south half over a turned trunk, out west
along the south strip to a turn buffer and back to the middle, so that its
wire has the delay of the north crossing. A wire keeps step with a wire at
every corner, where a chain of buffers in its place kept step only at SS. For
the same reason both halves pass the same cells, a root, the lift or the turn
and the half buffer (BUFx24 each). With the north half one buffer short, the
turn buffer's delay, which falls more from SS to FF than a wire's, would part
the halves at FF once they are balanced at SS. The turn's distance is set by
secant steps until both halves reach their nodes together on the estimate.
The return leg is guided up at the turn on M7 to the half buffer's row, 6 um
north of the outgoing leg, and back east along it: routed two tracks apart
over 160 um, the outgoing leg pushed the return leg to 0.42 of the supply
at FF in the glitch check (top_signoff_5, Coupled glitch at clock and reset
pins).

The two halves cannot be the same wire. The pin is in the south strip, and
the channels carry no cells, so the south half can add its length only along
its strip (M6, across) or in a loop over the grid that turns in a channel
with no buffer at the turn. Two trials of a trunk built alike by construction
failed at the router. Route guides for a loop up the middle channel on M7 and
back (top_r17) were not followed: the detailed router joined the south root
to its half buffer directly, 9.1 um against 321.9 um planned. A non-default
rule of double width and four spacings on the trunk (top_r18) was drawn at
the default width, while the estimate priced the wire at double width, and
the halves came out 19.5 ps apart at SS. The difference that stays between
the halves is mostly coupling. In the south strip it was 43% of the turned
trunk's capacitance, against 1% on the north crossing, and the layout tool's
extractor read it about 16 ps lighter than sign-off's (top_signoff_4). The
routed trial below therefore reads the tree with sign-off's extractor.

*Tile leaves.* Each half spreads along its strip in an H, through a half
buffer at the middle and a node buffer between each pair of tile columns, to
one leaf buffer for each tile, which drives that tile's clock pin over its
own wire across the grid. Tile rows 0 and 1 are fed from the north strip and
rows 2 and 3 from the south strip. The tile's clock pin is on its south edge,
so the wire to row 1 from the north strip is about 152 um and the one to
row 2 from the south strip about 84 um. Every leaf therefore starts out along
its strip toward its node by what makes all 16 wires equally long. Each
leaf's offset is then set from the estimated arrivals by secant steps, until
every tile pin is within 1.5 ps of the latest one (372.5 ps at SS on the
estimate in top_r10, with offsets of 38 to 171 um).

*Taps.* Each half's registers and SRAMs hang on a register root of their own
beside the half buffer, so that their wires load neither the trunk nor the
leaves. They are split into taps by half (north or south of the grid's
middle), by side (west of the grid, in the strip above or below it, or east
of it) and by kind. The registers at the command, load, unload and interrupt
ports have taps of their own, so that their small trees arrive with the rest
and the port budgets hold. The feeders' stage gates are copied once for each
lane group of four lanes (one tile row, or half a tile column), and all
copies of a group hang on one tap, so the consecutive skew stages of a lane
share their clock path down to that tap. Each tap is reached along its strip
through repeaters every 90 um and a number of delay stages that brings its
mean arrival to the mean arrival at the tiles' registers, the mean tile pin
plus the middle of the clock tree arcs in the tile's SS view. The counts start
from a planned 12 ps a stage and then move one stage a round wherever a tap
lies more than half a stage from the target. Below the taps the lane-group
gates (ICGx4) drive their registers unbuffered. top_r10 has 23 taps, aimed at
515.7 ps at SS.

*Estimate and routed trial.* Every balance above is computed on the
placement estimate, with the clock wires priced at the values of M6 and M7,
where the router puts them (about 12 ohm/um against the platform's average of
51). What the estimate still misses is measured on a routed trial. The whole
tree is built once and routed, and then extracted and timed as sign-off does
it, with OpenROAD's extractor and OpenSTA, at SS and at FF, one corner a run.
For each half, tile pin and tap the SS arrival less its estimate is kept as an
offset. The final tree is then built again on the same placement, with each
estimate aimed at the wanted arrival less its offset, and routed.

A tile pin's offset also takes a share of what FF reads apart from SS, so
that the adjacent-tile spread is balanced at both corners rather than at SS
alone. With r the ratio of the mean FF arrival to the mean SS arrival over the
16 tile pins, each pin's residue is its FF arrival less r times its SS
arrival. Moving a pin's SS aim by d moves its FF arrival by about r d, so a
pin whose residue lies e above the mean residue is aimed e / (1 + r) earlier
at SS, which leaves it e / (1 + r) off at both corners. In top_r19, r was
0.72 and the shares 1.2 ps at most.

The channels carry no supply rails and no taps, so no clock buffer stands in
them. Every buffer of the tree is placed in the strips around the grid, the
trunk, halves and leaves at its north and south edges, and is legalized with
the rest and then fixed. Clock nets are routed on M6 and M7 where their
tracks are free. The nets above the leaves carry a rule of wider spacing
against glitch (Coupled glitch at clock and reset pins), and with it the
router takes M4 for parts of some of them, up to 129 um of
``clk_south_out`` in top_r26, where the same rule keeps neighbours off.

=============================================  =========  ===============  =================
part                                           plan (ps)  built, SS (ps)   from
=============================================  =========  ===============  =================
``core_clk`` pin to the tile clock pins        330        372.5            top_r10, estimate
tile clock pin to its flops, mean              220        167.6            tile_signoff_1
taps' target (mean arrival at tile registers)             515.7            top_r10, estimate
flops, earliest and latest                     up to 550  500.1 and 544.7  insertion check,
                                                                           top_r10
margin to the limit                            45         50.3
insertion limit                                595        595
skew over all flops, limit 100                            44.6 (FF 50.5)   insertion check,
                                                                           top_r10
=============================================  =========  ===============  =================

The tile's own tree came out shorter than planned, so the top spends more on
the way to the tile pins and still stays within the limit. What remains above
the latest flop is the margin for the spread that the estimate and the
trial's offsets leave. The arrival spread between adjacent tiles is planned at
20 ps at most, which is the figure that the tiles' hop hold budget below
assumes. The whole run top_signoff_6 reads 18.9 ps at SS and 17.7 ps at FF,
between u_tile_2_1 and u_tile_3_1. Flat timing of top_r10 read 9.3 ps at SS and 16.8 ps at FF
(top_checks_2); an earlier build read 21.3 ps at SS, between u_tile_3_0 and
u_tile_3_1, and 19.7 ps at FF, and every tile edge holds at FF with at least
8.2 ps. ``ring_clk`` reaches only the ring node and has a plain tree from the
tree builder.

Accumulate loop
~~~~~~~~~~~~~~~

===============================================  ===============
term at SS with OCV                              ps
===============================================  ===============
cycle                                            1,000
setup uncertainty                                30
clock-to-Q (SDFHx1, LVT)                         70 to 87
setup                                            15 to 30
late derate, 5% of the data path                 about 43
left for the add and the select                  about 820
===============================================  ===============

The overhead is 158 to 190 ps, which leaves the add and the select 810 to 842
ps. The injection adds nothing to the loop. The SLVT share is planned against
that figure and the cap of 35% SLVT cells at each level, and LVT is
unrestricted.

Operand hops
~~~~~~~~~~~~

Each operand and drain hop, the bypass hop included, is flop to flop in one
cycle, with a few tens of ps of wire and two muxes (the remap or bypass mux on
each side). Setup is easy there. Hold at FF is not, for a hop that crosses a
channel between tiles or from a feeder into a tile.

===================================================  ===============
term at FF                                           ps
===================================================  ===============
arrival spread between adjacent tiles                20
5% OCV on the separate clock paths, about 500 ps     25
hold uncertainty                                     10
hold time of the capturing flop                      about 5
total, before the tile's own edge-to-edge skew       about 60
clock-to-Q and output mux                            45 to 52
short by                                             8 to 15, plus edge skew
===================================================  ===============

Each tile therefore carries the hold delay for its hop inputs, and the
channels stay plain. Two numbers in the tile's SDC, both against the tile's
mean clock arrival, set it up. The hop outputs get a minimum output delay that
keeps them from changing within 35 ps of the mean arrival, which the 45 ps of
clock-to-Q and mux meet with 10 ps left for the tile's own edge skew. The hop
inputs get a minimum input delay of 35 - 20 - 25 = -10 ps, because a
neighbour's edge can arrive earlier by the spread and the OCV. The tile's hold
repair then adds what the hold time, the uncertainty and its skew need, and
the same figures serve all 16 tiles. For setup the SDC gives each hop port
600 ps outside the tile, the cycle being split as 400 ps in each tile and
200 ps in the channel.

Repair margins
~~~~~~~~~~~~~~

Each repair stage leaves a margin over zero slack for what the next stage's
wires will take away, and the margins shrink as the wires become real. The top
repairs at SS, TT and FF together, and the tile at SS and FF.

=====  ======================  ==================  ==========  =========
level  stage                   wires               setup (ps)  hold (ps)
=====  ======================  ==================  ==========  =========
tile   clock tree              placement estimate  10          5
tile   global routing          global routes       5           5
tile   ECO                     extracted           0           8
top    repair after placement  global routes       10          none
top    clock tree              global routes       10          5
top    ECO                     extracted           5           3
=====  ======================  ==================  ==========  =========

The tile keeps 5 ps of hold over sign-off at FF, because the top's flat timing
takes the tile as it is and the hops' hold between tiles rests on it. Its ECO
asks 8 ps, 3 ps more, because the sign-off's own extraction read the
shortest paths that much worse than the flow's.

At the top the clock stage's hold margin was 15 ps in top_r9_route2, standing
in for the gap between the estimate and the extracted wires. That build had
8,770 ends under the margin and 12,720 hold buffers. With 5 ps at the clock
stage and feeder gates copied by lane group, the trial database of top_r10
needed 1,393 hold buffers and its ECO 22 more (top_r10 record). The ECO works
on the extracted wires with 3 ps, each corner reading them itself. On the
final database of top_r10 it raised the worst hold from -9.8 ps to +3.4 ps in
both modes, with setup unchanged at +29.4 ps, and touched 158 nets (the ECO's
log, on the flow's own extraction). Slew and capacitance are repaired with
20% margin at the top.

Behind the input ports the ECO buffers every end until it reads 12 ps of
hold in the layout's timer. Sign-off counts an input's minimum delay from the
early arrival at the reference register of the port budget, and the layout's
timer from the late one, which reads the command inputs 6 ps better
(top_signoff_2). The 12 ps are those 6 ps and 6 ps of margin, and they must
follow that difference if the reference register's clock path changes.

Ports and crossings
~~~~~~~~~~~~~~~~~~~

======================================  ====================================
path                                    budget outside the engine
======================================  ====================================
command, both ways                      550 ps
load, both ways                         400 ps
unload, both ways                       400 ps
interrupt out                           500 ps
ring, both ways                         2.25 ns
======================================  ====================================

Budgets count from the mean clock arrival at the port registers, so the block
keeps the rest of the cycle, less the 30 ps of setup uncertainty. A command
input has 1,000 - 550 - 30 = 420 ps from its pin to its register, the load and
unload ports 570 ps and the interrupt output 470 ps. The port registers hang
on taps of their own so that they stay near that mean arrival. The sign-off
allows them 50 ps from it at the top and 30 ps in the tile.

In the tile, the cycle of a hop is shared as 400 ps in each tile and 200 ps in
the channel, so each hop port sees 600 ps outside. The tile's reset comes from
one register of the top beside the tile and has 400 ps outside, and the bypass
and injection inputs, which cross the grid from the configuration registers,
have 700 ps.

The uncertainty is 30 ps for setup on ``core_clk``, 150 ps on ``ring_clk``,
and 10 ps for hold on both. The ring and core domains meet only in the request
and acknowledge handshake, whose data holds still for at least two cycles of
the capturing clock. Those paths are bounded at one ``core_clk`` period,
without a hold check. The reset ports are asynchronous and get a bound of
1,000 ps into their synchronizers, also without a hold check.

Power
~~~~~

Static IR drop is at most 2% per rail, and the drops of the two levels add.
The tile keeps 0.5%, and the top, whose currents cross the whole die, keeps
1.5%. The analysis takes 9 mW for each 256x256 and 5 mW for each 256x128 SRAM.

The top's grid has cell rails on M1 and M2 and a mesh on M5 and M6 that stops
at the tiles, which own M1 to M6. M7, M8 and M9 run over everything, and M9 is
the supply pin layer. Each tile's M6 straps are joined from M7, and each SRAM's
M4 rails from the M5 straps that cross it. The keep-out around the tiles
covers the channels, so no supply wire on M1 to M6 stands in the way of the
hops.

======  =============================  ==========  ===================
layer   extent                         width (um)  pitch per rail (um)
======  =============================  ==========  ===================
M1, M2  cell rails, outside the tiles  0.018       along the rows
M5      mesh, outside the tiles        0.12        5.4
M6      mesh, outside the tiles        0.288       5.4
M7      over the whole core            0.544       10.8
M8      over the whole core            1.5         5.0
M9      over the whole core, north to  2.0         50
        south, the supply pins
======  =============================  ==========  ===================

We assume that the top is fed like a flip-chip block, from bumps on a 50 um
grid for each rail, the VSS grid 25 um off the VDD grid in both directions.
Each bump feeds a pad-sized stretch of 16 um of the M9 strap below it.
Single-point feeds at that pitch read about 2.7% at our estimated density of
1.6 W/mm2, so we do not use them. The north-west corner, with four SRAMs
(28 mW) and both feeder origins, is the first place to check.

Scan and test
-------------

All flops are scan flops except those of the reset synchronizers (27 at the
top, two flops each). They need an asynchronous reset, which no ASAP7 scan flop has, and they stay off the chains
so that shifting 0s cannot reset the design. The others take their reset
synchronously, and the tester holds both reset ports inactive while shifting.
Each clock gate has its test enable tied to ``scan_enable``.

=============  ==========================================  ==========================
chains         contents                                    length
=============  ==========================================  ==========================
0 to 7         two for each tile row, each through the     about 10,800 flops
               four tiles of its row from west to east
8 to 11        the top's ``core_clk`` flops                2,700 or 2,701 flops
12             the ring node                               152 flops
=============  ==========================================  ==========================

Chain 2r + c is chain c of tile row r. Chains do not mix clock domains and
never end on a synchronizer's first stage. Each tile stitches its two chains
by location, and the top joins them through the channels. At 100 MHz the
longest chain takes about 110 us to load.

Release 1.1: the slot in the error log
--------------------------------------

Release 1.1 adds the result slot of the logged block to ``ERROR_LOG`` (bits
11:9, Khaki-MMA interface, Residue check and error log). The collector
already writes each aligned column at address {slot, column}, so the slot of
every checked word is the top of its tile row's write address. We register
it beside the column, 3 bits a tile row, at the same edge as the mismatch
flags. The log's priority loop takes the slot with the row and column of the
lowest mismatching row, and a 3-bit ``err_slot`` register loads exactly when
``err_row`` and ``err_col`` load. Every tile row carries its own block's
slot, so when tile row 0 drains block n + 1 while tile row 3 still drains
block n, each mismatch is logged with its own block. The configuration block
reads the field into bits 11:9. That is 15 flops and a few gates of logic.

The change is made as an ECO on the routed 1.0 top. The 1.0 RTL, scripts and
database stay as they are, and the RTL, model and testbench changes are
patches in ``eco/``, which the build applies to a copy of the tree. The tile
is not touched.

* The patched RTL is synthesized with the 1.0 script. Registers are paired
  with the released netlist by name. The 15 new registers, and the three
  ``ring_rdata`` bits whose next state now reads them, are the change. Their
  cones are copied from the patched netlist down to registers, macros and
  ports of the release, and a cone gate with the same function of the same
  nets as a released gate reuses that gate. This gives 41 gates and 15 flops
  (flow/eco/derive.py). The equivalence checks of the ECO's netlist with the
  patched synthesis and RTL prove that nothing was missed.
* The three ``ring_rdata`` flops keep their cells and take the new mux on
  their D pins. The 1.0 mux behind them, nine gates and three repair buffers,
  is left without a load and is removed. These are the only released cells
  that go.
* Each new cell stands on the free sites nearest the median of the released
  cells that it connects to. It takes only the fillers there, and the sites
  left over beside it are filled again. No released cell moves.
* The new flops are scan flops (SDFH). Each takes its clock from the nearest
  leaf of the ungated ``core_clk`` tree, which clocks every register of the
  collector and the configuration block, and its scan enable from the nearest
  scan flop. All 15 join chain 11 after ``u_unload.ul_reads_done``, the
  released scan flop nearest to them, and the chain grows from 2,701 to
  2,716 flops.
* Slew, load and hold are repaired on the touched nets only. For the repair,
  every released cell and every untouched net is marked dont_touch.
* Only the nets whose pins changed lose their wires and are routed again.
  The rest of the routing is kept.

The same ECO changes the size of one clock driver. In the 1.0 layout
``u_tile_3_1`` takes its clock about 19 ps after its neighbours at SS (551.1
against 532.2 to 535.3 ps), which leaves 1.1 ps of the 20 ps spread limit.
Its leaf driver ``clk_tile_3_1`` goes from BUFx12f to BUFx16f in place, and
the widest spread falls to 14.2 ps at SS and 14.1 ps at FF. A BUFx24 there
gave 19.0 and 17.8 ps, because its larger input load slows the node that
drives it. The trials are in the ECO's run record (runs/eco_1.rst).

The patched testbench compares every field of every ``ERROR_LOG`` read with
the patched model. The ``inject`` run gives each of slots 0 to 7 a log of its
own, runs a block at the start gap behind another so that mismatches of
both are checked in one cycle (row 2 of the later block and row 13 of the
earlier one, and a second pair one cycle apart), and sends a clear that takes
effect in the cycle of a mismatch. Six wrong versions of the slot logic each
fail that run (runs/eco_1.rst).

The ECO has a sign-off configuration of its own. It has the locked top
limits, a frozen table whose start is the routed 1.0 top (ports, pins, pin
order, outline and placement kept, the removed mux named with its reason),
and targets of at most twice the logical change in added cells and no cell
moved.

Release 1.2: refusals and scan enable
-------------------------------------

Release 1.2 changes the configuration block and the shift-mode constraints.
``ring_error`` has no reset, as ``ring_rdata`` has none (Configuration ring
and resets above), so a refused access stays an error when a core reset
begins during its answer. The shift mode leaves ``scan_enable`` free, so that its
paths to every scan-enable pin and clock-gate test enable are timed (Clocks,
modes and resets above).

The RTL change is one more patch in ``eco/``, laid out by the same ECO on
the routed 1.0 top. Synthesis names a register after its signal and its
type, so the flop of ``ring_error`` changes its name with its reset
(``$_SDFFE_PP0P_`` to ``$_DFFE_PP_``). The logical change pairs such a
register with its released flop and treats it as changed, and
``eco/changed_registers`` names it as well. The change is then 15 new and 4
changed registers, 60 gates and 15 flops. The sweep of dead logic removes
seven gates of the released next-state logic of ``ring_error`` besides the
12 cells of 1.1, and the frozen table names all 19.

The bench's ``reset`` run sweeps a core reset of the minimum length over a
read outside the map and a write of ``ID``, one core cycle later for each
access, and requires an error answer every time.

Verification
------------

The specification and a bit-exact reference model come first. The
self-checking testbench at the top, tb/khaki_mma_tb.sv, is written from this
specification and the Khaki-MMA interface by someone other than the RTL's
author, and a run is chosen with ``+test=NAME``. The tile is tested where it
stands, by that testbench. Each run compares all unloaded results with the
model.

================  ==========================================================
bench run         covers
================  ==========================================================
``basic``         ordinary blocks over the whole K range, 1 to 256
``falling``       K pairs 256 then 4, 4 then 1 and 40 then 10, back to back
``remap``         a column remapped in several tiles, results bit for bit
``midwrite``      a bypass write at a random cycle of a block, with the
                  compute queue full, answered within the bound, and a ring
                  reset during a held bypass write, followed first by a
                  write and then by a read
``inject``        error injection, with and without a bypassed column,
                  logged at the right row and column
``slots``         nine K = 4 computes to slots 0 to 7 and slot 0 again, and
                  K = 256 with ``unload_ready`` low for 2,000 cycles
``startup``       the host's start-up load stream, random gaps in
                  ``load_valid`` and late computes
``ring``          reads among packets for other nodes, each forwarded byte
                  and answer checked
``reset``         each reset alone in mid-traffic, both together, each across
                  one ring write (a core reset at every core cycle of the
                  crossing and every ring cycle of the request bytes, a ring
                  reset at every ring cycle), at the minimum lengths, an
                  access in the first cycle after each ends, a core reset
                  at every core cycle of a refused read and a refused write,
                  each answered with an error, and a core reset in
                  mid-drain with the same spares enabled again
``backpressure``  back-pressure on every port
``workload``      the sustained workload, with weight buffers released on
                  their fourth use, throughput and power activity
``handover``      the workload with each hand-over stretched by 8 cycles
================  ==========================================================

The ring node's unit bench also sweeps each reset over a whole ring write in
steps of 0.95 ns, 120 phases each. The testbench's runs start from zeros in the simulator, and the sign-off's
gate-level runs repeat every run from three random starts and from all ones. The workload runs print
``FIGURE macs_per_cycle`` and ``FIGURE macs_peak`` (512), and pass at a ratio of at
least 0.9375. The window runs from the first to the last MAC cycle of the
array, idle gaps included. The testbench cannot see inside the engine, so it
reads the window from the ``ACTIVE`` register over the ring at the end of the
run.

Beside the testbench, a simulation shifts patterns of 0s and 1s through every
chain of both levels, and a short four-state simulation checks that no
control output is unknown after reset. Flat timing across the hierarchy at SS
and FF (scripts/flat_timing.tcl) reports the worst accumulate-loop and
operand-hop slack in each of the 16 tiles, the setup at SS and hold at FF
across every edge of each tile (from the feeders, between tiles and into the
collector), the insertion and skew through the
hierarchy, and the spread of clock arrival between adjacent tiles. Sign-off
covers the rest at each level, and a check in CI holds the placed design to
the floorplan and scan targets above.
