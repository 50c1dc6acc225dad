Whole sign-off run eco_signoff_4 of release 1.2
===============================================

One ``make signoff`` on a clean checkout of commit 321d61c beside the
working checkout, so that the lock check judged, with ``build/`` linked to
an empty folder under /var/cache. From nothing, it built the tile, the 1.0
top and the ECO on it, signed off the tile and the ECO'd top with
``--record``, and ran every one of the project's own checks on the ECO's
layout, the hand-off SDC check with the writer that keeps ``-add_delay``
among them. It ran from 18:58 to 21:33 (2 h 35 min) and exited with 0.

Verdicts
--------

::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS khaki_mma_eco: 31 passed; not applicable: antenna, faults, record
   mma_tile figures: ... synth_cells=25934 ... setup_slack_ns=0.032582 hold_slack_ns=0.007004 power_mw=9.0949 ...
   khaki_mma_eco figures: ... synth_cells=33230 ... setup_slack_ns=0.023813 hold_slack_ns=0.003115 power_mw=248.66 ...

Both levels wrote their figures to ``runs/signoff.csv``, and the file came
out equal to the committed one: every figure of both levels is the one that
eco_signoff_3 (commit 4c081b2) recorded. The run's routed DEF and GDS of the
ECO'd top and the tile's routed DEF are byte for byte those of
eco_signoff_3, and its rebuilt 1.2 views equal ``views/1.2/`` (the sign-off's
``rebuilt`` check). Each check of both sign-off reports gives the same items
and the same text as in eco_signoff_3 but for the build folder's name and the
run times.

From the ECO'd top's report:

- frozen: ports, pins, pin order, outline and placement unchanged, the 19
  listed removals being the only placement changes; 86 cells added (goal at
  most 150), 19 removed, 1 resized, 0 moved, 227 nets rerouted;
- equiv and rtl: the routed netlist equals the patched synthesis and the
  patched RTL, with ``scan_enable`` low;
- bench 16 of 16 (the ``reset`` run with the refused-access sweep), gatesim
  24 of 24, coverage 99.4% of lines (895 of 900) and 99.0% of branches (391
  of 395), mutants 90% (27 of 30) and 90% of control (18 of 20), the
  survivors 12, 13, 21, 96 and 101, as in 1.0 and 1.1;
- slack: func setup +23.8 ps at SS, hold +3.1 ps at FF; shift setup
  +386.1 ps at SS, hold +3.1 ps at FF;
- static drop 1.06% on VDD and 0.82% on VSS (limit 1.5%), an estimate on
  the SRAMs' stated power; power 248.7 mW on the workload at TT;
- DRC on 548 of the 2,736 windows, as in every top run; routing, LVS (the
  kit has no LVS deck, so the GDS's metal and vias were traced) and the
  rebuilt 1.2 views pass.

Own checks
----------

Every own check ran inside the make and passed at SS and FF. The logs of
the flat timing, scan-enable, crossings, glitch, Liberty and floorplan checks
are line for line those of eco_signoff_3 but for the build folder's name.

========================  =====================================================
check                     line and figures
========================  =====================================================
bad inputs of the checks  EXPECTED PASS: all 22 bad inputs were caught
reset unknowns            XCHECK PASS, on the patched RTL
scan shift                SCAN PASS mma_tile; SCAN PASS khaki_mma
Vt share                  VT PASS
flat timing, SS           FLAT PASS SS: spread 14.2 ps (u_tile_3_0 to
                          u_tile_3_1)
flat timing, FF           FLAT PASS FF: spread 14.1 ps (u_tile_2_1 to
                          u_tile_3_1)
scan enable, SS           SCAN_ENABLE PASS SS: setup +5,931.1 ps (core_clk
                          endpoints) and +7,184.8 ps (ring_clk endpoints)
scan enable, FF           SCAN_ENABLE PASS FF: hold +92.8 ps (core_clk) and
                          +123.7 ps (ring_clk)
insertion and skew        INSERTION PASS SS: 558.7 ps, skew 74.4 ps;
                          INSERTION PASS FF: 390.6 ps, skew 70.1 ps
Liberty views             LIBERTY PASS at SS, TT and FF
abstracts                 ABSTRACT PASS mma_tile, ABSTRACT PASS khaki_mma
hand-off SDC              HANDOFF SDC PASS, 36 of 36 items; at the top in
                          shift mode at SS, "1270 port slacks agree, widest
                          difference 0.0020 ps"
crossings                 CROSSINGS PASS, 50 crossings; its bad input fails as
                          it must
floorplan of the layouts  FLOORPLAN PASS at both levels
glitch                    GLITCH PASS, worst 0.214 of the supply at SS and
                          0.235 at FF (limit 0.24); its bad input fails
========================  =====================================================

The flat timing of each instance and adjacent pair is in
``runs/eco_signoff_4_tables.rst``, generated from this run's logs by
``scripts/flat_tables.py``.

What this run leaves unchecked
------------------------------

- It is a whole run, not a release run: the release bars, the comparison
  with the record and ``make handoff`` were not run on 1.2, so no hand-off
  manifest of 1.2 exists.
- ``ID`` still reads the 1.0 value (review finding E3).
- The refused-access sweep was not run on the 1.0 RTL, and no mutant is
  drawn in the changed ``ring_error`` logic.
- The largest process's memory was not measured in this run.
