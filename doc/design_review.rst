Khaki-MMA design review
=======================

The architecture was reviewed before design work started, by working concrete
cases through it and recomputing its budgets. Findings R1 to R11 came from the
first pass and R12 to R16 from a second pass over the corrected architecture.
R17 to R24 come from a review of the crossing plan for the tile grid against
its trial build (figures at SS with extracted wires), and R25 and R26 from
the whole sign-off runs. Their fixes are built into the final layout.
The fixes below are part of the Khaki-MMA design specification and, where they
show at the ports, of the Khaki-MMA interface. Bench runs are runs of the
top-level testbench chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A K = 256 block and a K = 4 block started 256 cycles apart finish only
       4 cycles apart, and column j of the second block writes into the drain
       slot of the first block's column j - 4. K 4 then 1 and K 40 then 10
       fail the same way.
     - high
     - Drain slots follow finish times. Block n + 1 starts
       max(K(n), K(n) - K(n+1) + 32) cycles after block n.
     - bench run ``falling``, and an assertion in the tile that a drain
       write never meets a valid slot
   * - R2
     - Load beats carry no type. If one load's activation transfer ends and
       the next load opens when a buffer is released inside the engine, the
       host cannot tell whether the next beat is activation or weight, and one
       beat of disagreement shifts all later beats. At start-up a weight block
       split over several loads deadlocks against the compute that needs it.
     - high
     - A load opens both transfers when it starts, only once its buffers are
       free or loading, and holds ``load_ready`` low until then. Beats come
       activation, activation, weight while both remain. Each load brings one
       activation block and a quarter of the next weight block, and the first
       load a whole weight block, so the order follows from the commands
       alone.
     - bench runs ``startup`` and ``workload``
   * - R3
     - Nine K = 4 computes to slots 0 to 7 and then slot 0 again keep each
       result buffer written on every cycle. The unload of slot 0 never gets a
       read, and block 8 overwrites it. At K = 256 the same happens when
       ``unload_ready`` stays low for more than eight blocks.
     - high
     - Slots are free, filling, full or unloading, and a compute waits for a
       free slot. Unload reads give way to collector writes.
     - bench run ``slots``
       (``unload_ready`` low for 2,000 cycles at K = 256)
   * - R4
     - A read answer is ready two or more ring cycles after its request while
       the node is forwarding a packet for another node. A fixed one-cycle
       forward has nowhere to put the answer.
     - high
     - Forwarding is never delayed, and an answer waits until the node's input
       is idle. The master's rules are stated in the
       Khaki-MMA interface (see R15).
     - bench run ``ring``
   * - R5
     - ``ring_rst_n`` falls just after a core edge has captured a write
       request. The core sees a one-cycle request with the address and data
       that the reset cleared and writes 0 into a register, which can turn the
       column repair off. A core reset with a request pending can leave the
       request high, so the write happens after the reset.
     - high
     - A ring reset clears only the request flop. Address and data have no
       reset and change only while request and acknowledge are both low. The
       core acts only on a rising request. The ring side's copy of the core's
       reset state starts as in reset, and a core reset lasts at least 4 ring
       cycles.
     - bench run ``reset``, each reset at every core cycle of
       one transfer from a random start state
   * - R6
     - Shifting 0s through a reset synchronizer on a scan chain resets every
       core flop, the rest of the chain included.
     - high
     - The reset synchronizers are the only flops off the chains. The other
       flops take the synchronized reset synchronously, and the tester holds
       both reset ports inactive while shifting.
     - scan shift simulation of all chains of both levels, with patterns of 0s
       and 1s
   * - R7
     - A bypass-map write lands at t0 + 100 of a K = 256 block. Physical
       column 4 takes activations one k early and another column's weights,
       and the spare adds onto stale contents. All residues still match, and no
       interrupt is raised.
     - high
     - A bypass-map write is held, with its ring answer, until the array and
       the drain are empty.
     - bench run ``midwrite``
   * - R8
     - With 16 cycles of hand-over, 16 blocks at K = 256 take 15 x 272 + 256 +
       46 = 4,382 cycles for 2,097,152 MACs, 478.6 a cycle, below 480.
     - medium
     - 4 cycles of hand-over are planned (499.1 MACs a cycle) and 12 allowed
       (485.2), with the array's fill skew counted in the window.
     - bench run ``handover``, each hand-over stretched by 8
       cycles, at least 480 MACs a cycle
   * - R9
     - At about 1.6 W/mm2, single-point M9 feeds 50 um apart give about 2.7%
       of static drop at the top, over its 1.5% share. The worst is the
       north-west corner with four SRAMs (28 mW).
     - high
     - Each feed is a pad-sized stretch (about 16 um) of M9 strap on a 50 um
       pitch per rail, stated as an assumption in the specification and the
       integration notes. The north-west corner is checked first.
     - signoff ir on khaki_mma with those feeds, worst drop at the SRAM corner
       and at the grid's centre
   * - R10
     - Hold at FF of the hop from the east column of tile (r, 1) to column 0
       of tile (r, 2), across the root of the H-tree. 20 ps of spread, 25 ps
       of OCV on the clock path not common to both ends, 10 ps of uncertainty
       and 5 ps of hold time against 45 to 52 ps of clock-to-Q and mux leave
       -8 to -15 ps, before the tile's own skew.
     - medium
     - The hop's hold budget counts the spread, the OCV on that path, the
       tile's edge-to-edge skew and the uncertainty. Each tile carries the
       hold delay for its hop inputs, set by a minimum input delay in its SDC,
       and the channels stay plain.
     - flat timing at FF (scripts/flat_timing.tcl), worst hold at each of the
       24 tile boundaries and each feeder edge
   * - R11
     - At SS with OCV, clock-to-Q (70 to 87 ps), setup (15 to 30 ps), the
       30 ps uncertainty and about 43 ps of late derate take 158 to 190 ps of the
       accumulate loop, not 100. The add and the select have about 820 ps, not
       900.
     - medium
     - The loop budget is about 820 ps. Error injection is applied outside the
       loop, and the SLVT share is planned against that figure and the 35%
       cap.
     - signoff timing on mma_tile at SS, loop slack of each PE, then flat
       timing at SS (scripts/flat_timing.tcl) for each of the 16 tiles
   * - R12
     - A bypass-map write arrives while the compute queue is full of K = 256
       computes whose buffers keep being loaded. Because blocks overlap in the
       array (a period of 260 cycles against 302 in the array), it never
       empties, and the write waits as long as the host keeps sending. Since
       the ring master waits for each answer, no other register, the error log
       included, can be read meanwhile.
     - high
     - A pending bypass-map write stops all new compute starts until the new
       map has reached the tile. The write then waits only for the blocks
       already started.
     - bench run ``midwrite``, answer within the bound and results
       against the model
   * - R13
     - Four computes share one weight block. If each compute freed both of its
       buffers, the second compute would find its weight buffer free and wait
       for a load that the host never sends. If none freed them, the
       activation buffer would stay loaded and the next load would wait forever.
     - high
     - The compute command carries a release bit for each buffer. After the
       block's last read a buffer becomes free if its bit is set, and returns
       to loaded otherwise.
     - bench run ``workload``
   * - R14
     - From a random start state, a core reset clears the bypass map and
       closes the spare column's clock gate before the spare's valid flags,
       which reset synchronously, have seen a clock edge. They keep the values
       they came up with. The first bypass-map write then lets a stale valid
       drain slot out of the spare, and the collector writes it into a result
       buffer.
     - high
     - The spare's clock gate, and any other gate in front of control flops,
       is forced open while the tile's reset is asserted.
     - bench run ``reset`` (a core reset at three points of the drain, then
       the same spares enabled again), which shows the fault only from a
       random start, as the sign-off's gate-level runs make it; the tile
       unit bench from a random start with stale spare valids
   * - R15
     - The master sends a read to one node and, before its answer, a packet
       for another. The first node's answer becomes ready while the second
       packet passes through it, the packet's bytes are forwarded in its
       place, and the answer is lost. A second request to a node that holds a
       bypass write finds its only handshake busy.
     - medium
     - Only one request may be unanswered on the whole ring. The master waits
       for each answer, that of a held bypass write included, before it sends
       another packet.
     - bench runs ``ring`` and ``midwrite``, with the
       testbench's master keeping the rule
   * - R16
     - A ring reset falls while a bypass-map write is held, and the master
       then sends another write. The reset clears the request, so when the
       held write completes, its acknowledge would answer the new request,
       which the core never carries out. The new request also loads the
       crossing's address and data while request and acknowledge are low, and
       a core that took the held write's target and value from them when the
       array empties would write the new request's value instead.
     - high
     - The core keeps the held write's target and value from its rising
       request. A request that falls while the write is held gets no
       acknowledge, and the write still completes whole. The next request is
       then seen as rising, and the node raises it only after it has seen the
       acknowledge low since the reset.
     - bench run ``midwrite``, twice: a ring reset during a held
       ``BYPASS_HI`` write, then an ``INJECT`` write that must wait behind it
       and read back as written (``held_write_cut``), and the same cut with
       a read of ``INJECT`` as the first access after the reset
       (``held_write_cut_read``). The read must wait behind the held write
       and return ``INJECT``, which is set apart from zero and from both
       ``BYPASS_HI`` values, so a stray acknowledge shows in its data, and no
       second answer may follow. Each time ``BYPASS_HI`` must hold its old
       or its new value whole and ``BYPASS_LO`` stay unchanged. The reset
       falls at one point of the hold only, 3 ring cycles after the
       write's request
   * - R17
     - The crossing plan puts both buffers of a span at its driver's x, so 42
       spans now run within 6.8 um (x 249.1 to 255.9 um, 18.4 um before).
       Their coupling averages 0.054 fF/um and reaches 0.103 fF/um
       (``net14854``), against the 0.018 and 0.064 fF/um that the derivation
       takes. 27 of 72 spans got slower, 24 of them while getting shorter
       (``net14854`` went from 333.6 to 317.0 um and from 198 to 256 ps). At
       0.103 fF/um the derivation's fit allows 258 um, less than the
       shortest span of 310.8 um.
     - high
     - Spans stand on lines 1 um apart in their drivers' order, and the reset
       spans get a free line each side. The coupling for the derivation is
       taken from builds of the plan.
     - the crossing check (coupling per um and slew of every span on
       sign-off's extraction, against the 288 ps target), in the whole run
   * - R18
     - The derivation's limits follow from its inputs (379.4 and 297.2 um
       recomputed), but they do not support its conclusion. With the worst
       coupling the fit gives 315 ps for a 311 um span and 375 ps for a
       339 um span with its jog, over the 320 ps limit itself, so the dense
       bundle fails rather than being marginal. The 283.7 ps result is 4.3 ps
       inside the target against a fit spread of 35 ps. The worst case adds
       the mean ground capacitance to the worst coupling, which no net shows
       (the most coupled nets have 0.066 fF/um to ground). The 338.9 ps
       before the plan was read on the sign-off database with its libraries,
       the 283.7 ps on the trial build with the flow's setup.
     - medium
     - The limit is restated per net, with ground and coupling from the same
       net, on the final layout and sign-off's extraction (specification,
       Crossings of the tile grid). The worst span, ``net11583`` (313.0 um,
       0.093 and 0.038 fF/um), is allowed 344 um and reads 249.2 ps, 38.8 ps
       under the target, more than the fit's 35 ps standard deviation.
     - the crossing check's slew of every span on sign-off's extraction, and
       signoff timing against the 320 ps limit, in the whole run
   * - R19
     - The plan runs once, before detailed placement, and the later repairs
       change its spans. On the trial build the later repairs (178 buffers
       and 1,058 cells resized, 276 of them down, after the clock tree
       alone) made a new crossing, ``net2445``, by moving ``rebuffer2445`` 43.7 um and its load
       from the east strip to the north edge. That span is the second worst
       at 273.0 ps. They moved ``load_slew18410`` 14.8 um off its
       span's line and downsized it from BUFx16f to BUFx12f. The ECO added 17
       buffers and 96 hold buffers and checked no span.
     - high
     - After the plan the span buffers are locked and, with their span nets,
       kept from repair (dont_touch). The plan is recorded, and the clock
       tree, ECO and final stages stop on a span that moved, changed its cell
       or its pins, or on a crossing outside the plan. The ECO also stops on
       a span net over the slew limit, which it may not mend.
     - the stages' own checks in every build, and the crossing check, which
       was seen to fail on a span buffer moved or downsized by hand
   * - R20
     - A pin in a corner strip counts as beyond two edges (south-west counts
       as south and west), so a net from the south-west corner to the
       south-east corner is taken for an east-west crossing although it runs
       along the south strip. The placing step moves buffers in y only, so
       it puts both at the driver's x below the grid, the east buffer moves
       about 465 um west, and its output net carries that length
       unbuffered. A true east-west span is likewise moved to the north or
       south edge. The plan's slew figures cover only the spans, never the
       other net of a moved buffer.
     - medium
     - Crossings are found by the edges that a wire must cross, so two pins
       beyond one edge, corners included, cross nothing. East-west spans
       stand at the west and east edges on lines along y. The nets into and
       out of the spans are repaired after the buffers stand.
     - the crossing check, which lists every net over 250 um, in the whole
       run. No east-west crossing exists in the design
   * - R21
     - A span whose driver or single load is not a buffer is only named in
       the log, and only the first 10 names are printed (``net11238``,
       322.1 um, whose load is a logic gate). A flop driving one far load
       gets no buffer at all. Tile pins are left out when crossings are
       found, so ``net18238`` and ``net18240`` (311.9 um, from the north
       edge to ``u_tile_3_2/bypass_col``) are not seen and keep their driver
       3.2 um off the line. In the split a tile pin never counts as beyond
       the far edge, because the tile's origin lies over the grid, so such a
       load keeps its branch over the tiles.
     - medium
     - Tile pins on the grid's outer edge count as beyond the edge that they
       face. Every far load group gets a buffer at each edge, a single gate,
       flop or tile pin included (9 buffers inserted on the final layout).
     - the crossing check, which fails on any crossing that is not between
       two edge buffers, in the whole run
   * - R22
     - All buffers of one driver group aim at the same row at the keep-out's
       edge and the legalizer spreads them, up to 27.9 um. The 12 longest
       spans after the plan are 334.4 to 339.9 um, with up to 28 um of jog,
       about the excess over 311 um that the plan set out to remove (338 to
       352 um before). The worst span, ``net11424`` at 283.7 ps, is one of
       them. Nothing bounds the jog.
     - medium
     - Each buffer gets its own free site on its line before legalization,
       neighbours a row apart where the cells are wider than the pitch, and
       is fixed while the rest is legalized around it.
     - the crossing check, which fails on a span more than 12 um longer than
       310.8 um, in the whole run
   * - R23
     - The split buffer is always a BUFx12f, the weakest cell of the range the
       fit was made for. It is inserted at the driver and then moved to the
       grid's edge, so the original driver, sized for its old loads, also
       drives the wire out to the edge (up to about 100 um from the north
       strip), and no repair runs on it before the clock tree. A later
       repair upsized ``crossing_split18761`` to BUFx24.
     - low
     - Span drivers are BUFx16f or stronger (weaker driving buffers take
       BUFx16f), and the nets into and out of the spans are repaired once
       the buffers stand.
     - signoff timing (slew and capacitance) and the crossing check's slews,
       in the whole run
   * - R24
     - The core reset crossing ``net18020`` to the unit reset synchronizers
       can move by 0.78 of the supply from switching neighbours, as
       estimated by the ECO's repair, before the plan (0.79) and after it.
       Another build gives 0.81 for ``net4716``, the tile reset, which the
       plan now puts in the 6.8 um bundle of R17. A glitch ahead of a
       synchronizer's asynchronous reset resets a unit or a tile at random.
     - high
     - The reset spans get a free line on each side. A glitch bound of 0.24
       of the supply is derived from the receiving flop's trip points (half
       the smallest margin, 0.486 for a rising clock at FF), and the crossing
       check estimates every crossing that reaches a reset or clock pin:
       both reset spans read 0.00. A glitch check now judges every net into
       a clock or asynchronous pin at both levels, at SS and FF, with the
       driver's holding resistance and the path resistance to the farthest
       load, and simulates every net over Devgan's bound on its own
       extraction with each driver's holding resistance from the kit's
       transistor models (Khaki-MMA design specification, Coupled glitch
       at clock and reset pins). The nets that it found over the limit
       are fixed by R26.
     - the glitch check (``make check-glitch``) and the crossing check,
       both with a limit of 0.24 of the supply, in the whole run

   * - R25
     - In the whole run top_signoff_4, u_tile_1_0 and u_tile_2_0 receive the
       clock 21.8 ps apart at SS, against the 20 ps that the tiles' hop hold
       budget assumes, while the layout tool's extraction of the same layout
       reads 9.2 ps. The tree was balanced on that extraction. The south
       half's turned trunk runs on M6 along the south strip, where coupling
       is 43% of its capacitance, and sign-off's extractor reads it about
       16 ps slower. The north half also passes one buffer fewer, so a
       balance at SS parts at FF (top_r16: 19.7 ps at SS, 23.2 ps at FF).
     - high
     - Both halves pass the same cells (a lift buffer by the north root).
       The routed trial of the tree is extracted and timed as sign-off does
       it, at SS and at FF, and each tile pin's offset shares out what FF
       reads apart from SS. A trunk built alike by construction could not be
       made: the router did not follow guides for a loop over the grid
       (top_r17) and drew a non-default rule at the default width (top_r18).
     - the flat timing check at SS and FF in the whole run: 13.1 and
       10.4 ps in top_signoff_5, 18.9 and 17.7 ps in top_signoff_6
   * - R26
     - In the whole run top_signoff_5 the glitch check reads 17 top nets
       over 0.24 of the supply: 13 clock nets built by the clock stage,
       which had no non-default rule and ran for tens of um on neighbouring
       M6 tracks of the strips (the worst, the south trunk's return leg, two
       tracks from its outgoing leg over 160 um, 0.425 at FF), two reset nets
       behind small repair buffers beside fast data, and two tie nets into
       SETN pins, whose tie cells stood 14.5 um from their loads.
     - high
     - A non-default rule of three spacings, four on M6, on every net into
       a reset pin, each net behind one through buffers, and every clock net
       above the leaves; BUFx4f at least on the reset nets; each tie cell
       beside its load; the return leg guided 6 um off the outgoing leg
       (Khaki-MMA design specification, Coupled glitch at clock and reset
       pins). Wider rules parted adjacent tiles by 33 to 46 ps
       (runs/top_glitch.rst).
     - the glitch check in the whole run top_signoff_6: no net over the
       limit, 0.235 at FF at worst

The first pass also noted that the weight SRAMs have all their pins on the
macro's west edge, so they can face west or east but not south toward the
grid. The floorplan mirrors one of them, and the two face each other across
the column feeder's origin. The CI check of macro orientation covers it.

Release 1.1 change
------------------

The slot field of ``ERROR_LOG`` and its ECO on the routed 1.0 top were
reviewed the same way, from the requirements and the change's plan (the
interface text, the RTL change in outline and the ECO plan). The reviewer
found the RTL change sound in the cases worked through: the slot is taken from
the same write address as the column, the queue head moves at the right edge
at a block boundary, two blocks in one drain cycle are logged with the lower
row's block, and a read returns one consistent snapshot. E1 to E10 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A new flop on a leaf behind another clock gate than its RTL's would
       load when it should hold: ``err_slot`` on a free leaf behind a gated
       ``err_row`` would follow ``first_slot`` every cycle, and
       ``mismatch_slot`` behind the log's gate would miss a clear in the
       cycle of a mismatch.
     - high
     - The patched synthesis clocks every new register straight from
       ``core_clk`` (its hold muxes are logic), and the logical change stops
       if one is not. The ECO takes leaves of the ungated ``core_clk`` tree
       only, which clocks every register of the collector and the
       configuration block.
     - equivalence of the ECO's netlist with the patched synthesis and RTL
       (sign-off ``equiv`` and ``rtl``), and the bench runs on the netlist
   * - E2
     - The log is read, a mismatch of another slot arrives, and then the
       clear drops it. A host that trusts the read recomputes one block and
       keeps a wrong one.
     - medium
     - The interface says that a clear drops the mismatches since the read,
       and that a block's mismatches are in the log before the first beat of
       its unload. A host that reads the log after that beat and clears only
       when every compute that it has sent has been unloaded never meets the
       case. The behaviour is that of 1.0.
     - interface text only
   * - E3
     - Software cannot tell 1.1 from 1.0 by the register map: bits 11:9 read
       0 in 1.0 and slot 0 reads 0 in 1.1.
     - medium
     - None in the RTL. ``ID`` names the design, not its release, and the
       change was kept to the log's field. The integration notes say which
       release a hand-off is.
     - open
   * - E4
     - The logical change counts a register as changed only where its cone
       reaches a new register. A change elsewhere (a new ``ID`` value, say)
       would be missed.
     - medium
     - The rule is kept for this change, and its result is proved: a
       missed register makes the ECO's netlist differ from the patched RTL.
     - sign-off ``equiv`` and ``rtl`` on the ECO's netlist
   * - E5
     - 15 inverting stages join a top chain, which changes its length and
       its parity from the insertion point on.
     - medium
     - The ECO logs the insertion point and the order. The chain table
       gives the new length.
     - the scan shift simulation through every chain of the ECO's netlist
       in ``make signoff``
   * - E6
     - A faster clock to ``u_tile_3_1`` costs setup on the hops into it and
       hold on the hops out of it, which are not touched nets.
     - medium
     - The leaf driver is a cell of the top (``clk_tile_3_1``), not of the
       tile. The size change is kept only if flat timing at SS and FF holds
       setup and hold at every edge of the tile, and the spread and the
       glitch check improve or hold.
     - the flat timing and glitch checks on the ECO's layout (runs/eco_1.rst)
   * - E7
     - Wrong RTL passes the planned bench cases: the slot always from tile
       row 0, the slot loaded again by a later mismatch while the log is
       valid, the slot taken from the queue head instead of the write
       address.
     - medium
     - Bench cases for each: the recorded mismatch in the older block, a
       second mismatch in another slot while the log is valid, and
       injections at column 0 of one block and column 31 of the next with
       different slots.
     - bench run ``inject`` and the mutants of the patched RTL
   * - E8
     - "The block of the recorded slot" is not one block once the slot has
       been filled again before the read.
     - medium
     - The interface says that the slot names a place in the result
       buffers, and which compute of it is suspect.
     - interface text only
   * - E9
     - The 1.0 mux behind the three rewired ``ring_rdata`` pins is left
       without a load.
     - low
     - The ECO removes it back to the first cell with a load (nine gates and
       three repair buffers) and names them in the frozen table.
     - sign-off ``frozen`` and ``structure``
   * - E10
     - Fillers under the new cells leave the kept placement, and sites beside
       them are left empty.
     - low
     - Only fillers are taken out, and what they covered beside a new cell
       is filled again. The frozen check passes with them taken out.
     - sign-off ``frozen``, ``placement``, ``routing`` and ``drc``

Release 1.2 change
------------------

Two faults of release 1.1, both present in 1.0 as well, are mended in release
1.2 by a second RTL patch and a change to both SDC files, laid out in the same
ECO on the routed 1.0 top.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E11
     - A core reset that begins after the ring node's acknowledge
       synchronizer has taken ``ring_ack``, and before the node registers
       its answer, clears ``ring_error`` two ring edges before the node sees
       the reset. A refused access (a read outside the map, a write of
       ``ID`` or ``STATUS``) is then answered as done.
     - high
     - ``ring_error`` has no reset, as ``ring_rdata`` has none, so it holds
       the refusal until the next access. No other signal that the node
       reads on the acknowledge is reset.
     - the bench's reset run, which sweeps a core reset one core cycle at a
       time over a refused read and a refused write and fails on the 1.1
       RTL; equivalence of the ECO's netlist with the patched RTL
   * - E12
     - Both sign-off modes held ``scan_enable`` by case analysis, so no
       setup or hold check was made from it to any scan-enable pin or clock
       gate test enable at either corner.
     - high
     - The shift mode leaves ``scan_enable`` free with its 2 ns input
       budget against both shift clocks and a 10 ns bound from the port, so
       its paths have setup and hold checks at SS and FF at both levels.
     - sign-off ``slack`` in shift mode at both levels, and the own
       scan-enable check on the flat layout, which fails on an SDC that
       holds the enable constant
