Khaki-MMA release 1.0
=====================

Release 1.0 hands the block ``khaki_mma``, with its hardened tile
``mma_tile``, to chip integration. It holds the sources that build both
levels from a clean checkout and the views that the NPU's top level reads.
The views come from the final build of the top, top_r10, and the tile's
signed-off layout of tile_signoff_1. The RTL is the one frozen at commit
9a72303. The design as a whole is not signed off, and the open items below
say where each miss is recorded.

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
``signoff/``, ``designs/``       sign-off configuration and limits of each level, open
                                 items, design descriptions
``scripts/``                     the project's own checks, and the writers of the
                                 hand-off's SDC and manifest
``doc/``                         specification, interface, design review, integration
                                 notes, these notes
``runs/``                        run records and the table of runs
``views/``                       released LEF and Liberty views of both levels
===============================  ========================================================

Hand-off views
--------------

``make handoff`` gathers the views of each level into
``build/handoff/<level>/``, for ``mma_tile`` and ``khaki_mma``, and checks the
abstract against the level's netlist, routed DEF and Liberty before it writes
the manifest. How the NPU uses the views is described in the Khaki-MMA
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``<level>.gds``
     - layout, GDSII. The top's has the routed tile merged in.
   * - ``<level>.lef``
     - abstract with the outline, signal pins on the die edge, supply pins,
       obstructions and the antenna areas of each pin
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - timing views of the functional mode at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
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

The kit ships no layout of its SRAMs, so the top's GDS holds them as their
LEF abstracts, with pins and obstructions only, and its manifest says so. The
GDS, netlist, SPEF and SDC are rebuilt rather than committed. The LEF and
Liberty views of both levels are committed in ``views/`` (``make
release-views`` copies them from the hand-off), each with a first line that
names the database and script that wrote it.

Known limitations and open items
--------------------------------

* The design is not signed off. Every target that is missed stands in
  ``signoff/pending`` with its figure and cause, and the README's table of
  targets and results gives each figure with the run that made it. These
  notes repeat neither.
* The block's static IR drop and its power at TT come from the sign-off run
  record top_signoff_2.
* Figures that rest on the SRAMs' typical-only Liberty views and stated power
  are estimates, and DRC and LVS see the SRAMs as black boxes (Khaki-MMA
  integration notes, SRAM models).
* The DRC deck covers part of the die's windows at each level, as the README's
  table states.
* The Liberty views hold the functional mode only. Scan shift is timed from
  the netlist, SPEF and ``shift`` SDC.
* The flat clock check reads SS and FF only, so the block's insertion at TT
  has no figure of its own.

Rebuilding
----------

The release builds from a clean checkout with the installed tools that the
README lists (the tool layer's README in ``tools/`` gives their versions and
the step that each runs)::

   make signoff
   make handoff TILE_RUN=<tile record> TOP_RUN=<top record>
   make release-views

``make signoff`` builds the tile and then the top from RTL to GDS and views,
runs the sign-off command on each level, the tile first, and then the
project's own checks (their failure cases, scan shift, reset unknowns, VT
share, flat timing, clock insertion at SS and FF, and the abstract checks). It
records each level's figures in ``runs/signoff.csv`` and writes the top's feed
points into ``signoff/khaki_mma.sources.toml`` from the power grid stage.
While items stand in ``signoff/pending``, the best verdict is SIGNOFF OPEN.
The release bars, under which nothing may stay open, are applied by

::

   make signoff SIGNOFF_RELEASE=--release

``make handoff`` then writes the views of both levels, and ``TILE_RUN`` and
``TOP_RUN`` name the run records that the manifests cite. ``make
release-views`` copies the LEF and Liberty into ``views/`` for commit.
