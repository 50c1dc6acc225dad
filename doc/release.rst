Khaki-MMA releases
==================

Release 1.0 hands the block ``khaki_mma``, with its hardened tile
``mma_tile``, to chip integration. It holds the sources that build both
levels from a clean checkout, and the released LEF and Liberty views that the
NPU's top level reads. The RTL is the one frozen at commit 9a72303. The
layout is that of commit 8e3fab4, the last change to the layout's inputs
(the glitch measures at clock and reset pins), whose views were committed at
d7c9ddb and whose figures the whole run top_signoff_6 recorded at e6af5a1.

Release 1.0 is superseded by release 1.2 and no longer handed off (Release
1.2 below).

**Release 1.0 is signed off.** The release run release_1, ``make signoff
SIGNOFF_RELEASE=--release`` and then ``make handoff`` on a clean checkout of
commit c9f33e9, gave under the release bars::

   SIGNOFF PASS mma_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS khaki_mma: 31 passed; not applicable: frozen, antenna, faults

Its record check found every figure equal to the recorded one at both
levels, every one of the project's own checks passed at SS and FF, and the
hand-off's checks of the SDC and of both abstracts passed. The run record
is ``runs/release_1.rst``, with the hand-off manifest of each level.

Contents
--------

===============================  ========================================================
folder                           contents
===============================  ========================================================
``rtl/``                         SystemVerilog of both levels, one module per file, with
                                 the SRAMs, clock gates and synchronizers behind wrappers
``tb/``, ``model/``, ``tests/``  top-level testbench and unit benches, bit-exact
                                 reference model, test inputs
``constraints/``                 SDC of each level, for the modes ``func`` and ``shift``
                                 and the layout's ``flow`` mode
``flow/``                        layout stages of the tile and the top, from floorplan
                                 to GDS and views
``tools/``                       the tool layer: make include, synthesis script, versions
``signoff/``, ``designs/``       sign-off configuration and limits of each level, design
                                 descriptions
``scripts/``                     the project's own checks, and the writers of the
                                 released views and of the hand-off's SDC and manifest
``doc/``                         specification, interface, design review, integration
                                 notes, these notes
``runs/``                        run records and the table of runs
``views/``                       released LEF and Liberty views of both levels
===============================  ========================================================

Released views
--------------

The LEF and Liberty views of both levels are committed in ``views/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``mma_tile.lef``, ``khaki_mma.lef``
     - abstract with the outline, signal pins on the die edge, supply pins,
       obstructions and the antenna areas of each pin
   * - ``mma_tile_<corner>.lib``, ``khaki_mma_<corner>.lib``
     - timing view at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)

The first line of each file names the script that wrote it and the layout's
commit, 8e3fab4 for this release. ``make release`` writes the views into
``build/release/`` from each level's build, taking the commit from the last
change to ``rtl/``, ``constraints/``, ``flow/`` and ``tools/``, and ``make
release-views`` copies them from there into ``views/``. Every whole sign-off
run builds ``build/release/`` again, and its ``rebuilt`` check compares the new
files with the committed ones at each level, so a layout that no longer
matches the released views fails sign-off. After a change to the layout's
inputs, the views that ``make release-views`` writes for it are committed
before the next whole run.

Hand-off
--------

``make handoff`` builds both levels to GDS and gathers the views of each into
``build/handoff/<level>/``, for ``mma_tile`` and ``khaki_mma``. The LEF and
Liberty are those of ``build/release/``, the same files as ``views/`` when the
``rebuilt`` check passes. It checks the abstract against the level's netlist,
routed DEF and Liberty before it writes the manifest. How the NPU uses the
views is described in the Khaki-MMA integration notes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``<level>.gds``
     - layout, GDSII. The top's has the routed tile merged in.
   * - ``<level>.lef``
     - the released abstract
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - the released timing views
   * - ``<level>.v``
     - routed netlist. The top's instantiates ``mma_tile``, whose netlist is
       in the tile's folder.
   * - ``<level>.spef``
     - parasitics extracted from the routed database
   * - ``<level>_func_<corner>.sdc``, ``<level>_shift_<corner>.sdc``
     - plain constraints of each mode at SS, TT and FF, written by
       scripts/handoff_sdc.tcl, with every clock arrival that the project's
       SDC refers to resolved to a number
   * - ``abstract_check.txt``
     - report of scripts/check_abstract.tcl: size, ports, directions, pin
       sides and layers, supplies, antenna areas, obstructions and the
       Liberty cell
   * - ``MANIFEST.rst``
     - the files with their sizes and SHA-256 digests, the commit, the
       database that the views came from and its run record

The GDS, netlist, SPEF and SDC are rebuilt rather than committed. The
manifests of release 1.0, with each file's size and digest, are recorded in
``runs/release_1.rst``; its LEF and Liberty files have the digests of those
in ``views/``.

Rebuilding
----------

The release builds from a clean checkout with the installed tools that the
README lists (the tool layer's README in ``tools/`` gives their versions and
the step that each runs)::

   make signoff SIGNOFF_RELEASE=--release
   make handoff

``make signoff`` builds the tile, then runs the tile's sign-off beside the
top's layout, and then the top's sign-off. Both levels run the sign-off
command with the release bars, under which nothing may stay open. The
project's own checks follow even where a sign-off run has failed, so one pass
gives every verdict, and the status comes last. They cover the checks' own
failure cases, reset unknowns, scan shift at both levels, the VT share, flat
timing and clock insertion at SS and FF, the Liberty views, the abstracts of
both levels, the hand-off SDC written and checked on the final layouts, the
crossings of the tile grid on sign-off's extraction, and the floorplan
targets held against the final layouts of both levels. The flat timing and
final floorplan logs stay in ``build/checks``, and ``scripts/flat_tables.py``
turns them into the run record's tables of slack in each instance, clock
arrival between adjacent tiles, utilization and channels::

   python3 scripts/flat_tables.py build/checks --run RUN --commit COMMIT --output runs/RUN_tables.rst

A whole run records each level's figures in ``runs/signoff.csv``, and a
release run (``SIGNOFF_RELEASE=--release``) compares its figures with them
instead, failing on a difference over 2% of the recorded value, or over
0.02 in the figure's unit where that is larger (slacks in ns), as its report
states each. Either writes the top's feed
points into ``signoff/khaki_mma.sources.toml`` from the power grid stage.

The release run release_1 took 2 h 35 min for ``make signoff`` and 21 min
for ``make handoff``, on a machine with nothing else heavy running; its
largest process held 27.1 GB (GNU time's maximum resident set), in the top's
sign-off, and 3.2 GB in the hand-off. Times by part come from the files'
times:

==========================  ==========  =====================================
part                        wall time   note
==========================  ==========  =====================================
tile build                  1 min       synthesis to views
tile sign-off               13 min      beside the top's layout
top layout to views         14 min      synthesis to GDS and views
top sign-off                84 min      routing and IR drop the longest
own checks                  55 min      make -k, one after another
hand-off                    21 min      SDC of both levels written and
                                        checked, abstracts checked, manifests
==========================  ==========  =====================================

``make handoff`` then writes the views of both levels. ``TILE_RUN`` and
``TOP_RUN`` name the run records that the manifests cite, and without them a
manifest says that the run is not named.

Known limitations
-----------------

* The kit ships no layout of its SRAMs, so the top's GDS holds them as their
  LEF abstracts, with pins and obstructions only, and its manifest says so.
  DRC and LVS treat them as black boxes.
* The SRAMs have a typical Liberty view only, which every corner reads with a
  10% derate. Timing through the SRAMs rests on that view, and the static IR
  drop and the power on the SRAMs' stated power, so these figures are
  estimates (Khaki-MMA integration notes, SRAM models).
* The Liberty views of both levels hold the ``func`` mode, with
  ``scan_enable`` held low, and their shortest ``core_clk`` clock tree path
  ends at a flop, not at the SRAM clock pins, which the tree clocks early.
  Scan shift is timed from the netlist, SPEF and ``shift`` SDC. The tile's
  ``flow`` mode views, which the top's layout and sign-off read, are not
  released.
* Each span over the tile grid is about 312 um of vertical wire between two
  locked edge buffers, 1 um from the next span's (Khaki-MMA design
  specification, Floorplan, Crossings of the tile grid). The ECO and the
  final SPEF use OpenROAD's extractor, since the layout tool's own read the
  far-end slew of such spans 24 to 39% under sign-off's.
* The clock stage takes its offsets from a routed trial read with sign-off's
  extractor at SS and FF. The two halves of the trunk are not the same wire:
  the south half takes its length along the south strip (Khaki-MMA design
  specification, Clock). Adjacent tiles are 18.9 ps apart at SS and 17.7 ps
  at FF (limit 20 ps, run release_1), a margin of 1.1 ps that another layout
  can lose.
* Against glitch, every net into a reset pin and every clock net above the
  leaves carries a rule of wider spacing. The worst top net reads 0.235 of
  the supply at FF against the limit of 0.24 (run release_1, Khaki-MMA
  design specification, Coupled glitch at clock and reset pins), and the
  router puts parts of some clock nets on M4 where M6 is full.
* The router drew the wires of a non-default rule of double width at the
  default width (top_r18), so neither the crossings nor the clock use a
  width rule; rules of wider spacing alone are drawn as given.
* The DRC deck runs on part of the die's windows at each level, as the
  sign-off command draws them: 36 of the tile's 84 windows and 548 of the
  top's 2,736 in release_1, and markers in the rules that the kit's stock
  blocks break too are not judged (21,905 in 11 rules in the tile, 502,470
  in 17 rules at the top). The SRAMs are black boxes there.
* ASAP7 has no LVS deck: the sign-off command traces the GDS's metal and vias
  to the cells' pins and extracts no device, and at the top it traces the
  tile to its pins without looking inside.
* The flat clock check reads SS and FF only, so the block's insertion at TT
  has no figure of its own; the TT Liberty view's clock tree arcs and the
  hand-off SDC's port arrivals at TT stand in (Khaki-MMA integration notes,
  Clocks and Port timing).
* Five mutants of the top and two of the tile survive the testbench; each
  changes no port value that the interface fixes (runs/mutants_1.rst), and
  the mutant bars pass.

Open items
----------

None blocks the release. What the release leaves open, each with its figure:

* the thin margins named above: 0.005 of the supply in the glitch check and
  1.1 ps of adjacent-tile spread, both on release_1;
* the SRAMs' layout and corner views, which the kit does not ship, so that
  the GDS, DRC, LVS, IR drop, power and the timing through the SRAMs rest on
  abstracts and a derated typical view;
* the DRC windows that the deck did not draw;
* CI once failed its tile function step on the sign-off command's own errors
  (a bench run that ends with BENCH PASS read as giving no verdict, and a
  missing proof file of the mutant step); the same commit then passed, and
  the cause is not known.

Release 1.1
-----------

Release 1.1 is the 1.0 block with one register field more: ``ERROR_LOG``
bits 11:9 give the result slot of the block whose mismatch the log recorded
(Khaki-MMA interface, Residue check and error log). It is made as an ECO on
the routed 1.0 top (Khaki-MMA design specification, Release 1.1: the slot in
the error log). The tile, the ports, the pins and the outline are those of
1.0, and the 1.1 abstract equals 1.0's but for its first line.

Release 1.1 is superseded by release 1.2 and no longer handed off.

**Release 1.1 is signed off.** The release run release_1_1, ``make signoff
SIGNOFF_RELEASE=--release`` and then ``make handoff`` on a clean checkout of
commit 7faf668, gave under the release bars::

   SIGNOFF PASS mma_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS khaki_mma_eco: 32 passed; not applicable: antenna, faults

Its record check found every figure equal to the one that the whole run
eco_signoff_1 (commit 6173fbf) recorded, every one of the project's own
checks passed at SS and FF on the ECO's layout, and the hand-off's checks of
the SDC and of both abstracts passed. The run record is
``runs/release_1_1.rst``, with the hand-off manifest of each level. The
views are committed in ``views/1.1/``, and ``make handoff`` gathers the top's
GDS, netlist, SPEF and SDC with them.

=================================  ==================================================
changed from 1.0                   files
=================================  ==================================================
RTL, model, testbench, cases       ``eco/*.patch``, applied by ``make eco-src`` to a
                                   copy under ``build/eco/src``
logical change and ECO stage       ``flow/eco/derive.py``, ``flow/eco/eco.tcl``,
                                   ``flow/eco/settings.tcl``
sign-off                           ``signoff/khaki_mma_eco.toml``,
                                   ``designs/khaki_mma_eco.json``
views of the top                   ``views/1.1/khaki_mma.lef``,
                                   ``views/1.1/khaki_mma_{ss,tt,ff}.lib``
=================================  ==================================================

Release 1.2
-----------

Release 1.2 is the 1.1 block with two changes (Khaki-MMA design
specification, Release 1.2: refusals and scan enable). ``ring_error`` has no
reset, so a refused ring access stays an error when a core reset begins
during its answer, and the shift mode times ``scan_enable`` to every
scan-enable pin and clock-gate test enable at SS and FF at both levels. The
RTL change is laid out by the same ECO on the routed 1.0 top that adds the
slot field of 1.1. The tile, the ports, the pins and the outline are those of
1.0, and the 1.2 abstract equals 1.0's but for its first line.

**Release 1.2 is signed off by the whole run eco_signoff_4; its release run
is not made.** ``make signoff`` on a clean checkout of commit 321d61c gave::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS khaki_mma_eco: 31 passed; not applicable: antenna, faults, record

with the frozen table and the ECO's goals passing and every one of the
project's own checks passing at SS and FF on the ECO's layout inside the
make, the hand-off SDC check included (36 of 36 items). The run record is
``runs/eco_signoff_4.rst``. The views are committed in ``views/1.2/``, and
``make handoff`` gathers the top's GDS, netlist, SPEF and SDC with them. A
release run (``make signoff SIGNOFF_RELEASE=--release`` and ``make handoff``
on a clean checkout) is still to be made, so the hand-off manifests of 1.2
have not been written.

=================================  ==================================================
changed from 1.1                   files
=================================  ==================================================
RTL, testbench                     ``eco/4_rtl.patch``, ``eco/5_tb.patch``
logical change and ECO stage       ``eco/changed_registers``, ``flow/eco/derive.py``,
                                   ``flow/eco/eco.tcl``
constraints                        ``constraints/khaki_mma.sdc``,
                                   ``constraints/mma_tile.sdc`` (shift mode)
sign-off                           ``signoff/khaki_mma_eco.toml`` (frozen table,
                                   goals, shift-mode reset crossings),
                                   ``signoff/khaki_mma.toml`` (the same crossings)
own checks                         ``scripts/scan_enable_timing.tcl``
views of the top                   ``views/1.2/khaki_mma.lef``,
                                   ``views/1.2/khaki_mma_{ss,tt,ff}.lib``
=================================  ==================================================

Releases 1.1 and 1.0 answer a refused access (a read outside the map, a
write of ``ID`` or ``STATUS``) as done when a core reset begins during its
answer, and neither timed ``scan_enable`` in a sign-off mode. Both are
superseded and no longer handed off: ``make signoff`` and ``make handoff``
build and hand off the 1.2 top only, and ``make signoff-1.0`` keeps the 1.0
top's own sign-off for its record.
