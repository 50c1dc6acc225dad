Whole sign-off runs of release 1.2
==================================

Release 1.2 mends two faults of 1.1. A core reset that began after the ring
node's acknowledge synchronizer had taken ``ring_ack`` cleared
``ring_error`` before the node saw the reset, so a refused access was
answered as done; ``ring_error`` now has no reset (``eco/4_rtl.patch``).
Both sign-off modes held ``scan_enable`` constant, so none of its paths were
timed; the shift mode now leaves it free. The RTL change joins the 1.1
patches in the ECO on the routed 1.0 top.

Each run was one ``make signoff`` on a clean checkout beside the working
checkout, so that the lock check judged, with ``build/`` linked to an empty
folder under /var/cache. From nothing, each built the tile, the 1.0 top and
the ECO on it, signed off the tile and the ECO'd top with ``--record``, and
ran the project's own checks on the ECO's layout.

eco_signoff_2: commit 2e232cd, failed
-------------------------------------

::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF FAIL khaki_mma_eco (not signed off): 29 passed; failed: crossings, slack; not applicable: antenna, faults, record

Two checks of the top failed in shift mode, both because ``scan_enable`` was
free there for the first time:

- crossings: the reset ports now reach their synchronizers in shift mode,
  where the configuration listed them for ``func`` only (six crossings:
  ``core_rst_n`` to ``u_core_reset`` and ``u_port_reset``, ``ring_rst_n``
  to ``u_ring_reset``). Each reset port got a shift-mode entry with its
  reason (commit c136c7d).
- slack: ``scan_enable``, timed against ``core_clk`` only, met the 152
  ring-domain scan flops of chain 12 under the ring crossing's 1 ns bound::

     fail setup/shift/SS: -1.8181 ns (at least 0), scan_enable to u_ring.staged_data[8]$_DFFE_PP_/SE; 152 of 38913 endpoints miss

  The own scan-enable check failed alike (-1815.2 ps at SS, -1602.1 ps at
  FF). The port now has an input delay on ``ring_clk`` too, with the same
  2 ns, and a 10 ns bound from the port stands in for the crossing's
  (commit ad13114). False paths through the port for each clock's copy at
  the other clock's registers were tried first on the development build:
  the timer took them, but the sign-off's exceptions check found them to
  match no path, and its constrained check found crossings left without a
  bound, so they were not kept.

Every other own check passed. The make took 2 h 55 min (exit 2).

eco_signoff_3: commit 4c081b2
-----------------------------

::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS khaki_mma_eco: 31 passed; not applicable: antenna, faults, record
   mma_tile figures: ... setup_slack_ns=0.032582 hold_slack_ns=0.007004 power_mw=9.0949 ...
   khaki_mma_eco figures: ... synth_cells=33230 setup_slack_ns=0.023813 hold_slack_ns=0.003115 power_mw=248.66 ...

Both levels recorded their figures in ``runs/signoff.csv``. The ECO's DEF
and the 1.2 views equal those of the development build of commit 0294c13,
from which ``views/1.2/`` and the pictures come. From the ECO'd top's report:

- frozen: ports, pins, pin order, outline and placement unchanged, the 19
  listed removals being the only placement changes; 86 cells added (goal at
  most 150), 19 removed, 1 resized, 0 moved, 227 nets rerouted;
- equiv and rtl: the routed netlist equals the patched synthesis and the
  patched RTL, with ``scan_enable`` low;
- bench 16 of 16 (the ``reset`` run with the refused-access sweep), gatesim
  24 of 24, coverage 99.4% of lines and 99.0% of branches, mutants 90% (27
  of 30) and 90% of control (18 of 20), the survivors 12, 13, 21, 96 and 101
  of 1.0 and 1.1;
- slack: func setup +23.8 ps at SS (``load_valid`` into
  ``u_load.load_ready``), hold +3.1 ps at FF; shift setup +386.1 ps at SS
  (a ring-to-core crossing under its 1 ns bound), hold +3.1 ps at FF; worst
  slew 230.7 ps at ``clk_north/A`` at SS and 233.8 ps at FF (limit 320);
  port registers within 11.4 ps of their mean (limit 50);
- constrained notes that ``scan_enable``, like the reset ports, is timed by
  its ``set_max_delay`` bound for setup; its input delays of 2 ns on both
  clocks count in the arrival, and its hold checks are those of each clock;
- static drop 1.06% on VDD (limit 1.5%), an estimate on the SRAMs' stated
  power; power 248.7 mW on the workload at TT;
- DRC on 548 of the 2,736 windows, as before; routing, LVS (the kit has no
  LVS deck, so the GDS's metal and vias were traced) and the rebuilt 1.2
  views pass.

The tile's shift mode times ``scan_enable`` in the tile's sign-off: worst
setup +7,546.6 ps at SS (``g_col[2].u_operand_gate.u_icg/SE``) and worst
hold +21.5 ps at FF (``g_col[8].g_row[2].u_pe.acc_q[18]/SE``).

Own checks
----------

The make ran from 15:19 to 18:01 (2 h 42 min) and exited with 2. Every own
check passed at SS and FF but the hand-off SDC check, which failed in shift
mode on the top::

   FAIL khaki_mma/shift/SS/ports   2 of 1270 port slacks differ, first scan_enable/max 6026.44/6414.06, scan_enable/min 145.08/174.13

The hand-off SDC writer dropped ``-add_delay``, so of the two input delays
that ``scan_enable`` now has in shift mode, the ``ring_clk`` one replaced
the ``core_clk`` one. The writer keeps ``-add_delay`` since commit 441cda6,
and the check ran again on the same build with the fixed writer (``HANDOFF
SDC PASS``, 36 of 36 items; at the top in shift mode at SS, "1270 port
slacks agree, widest difference 0.0020 ps").

========================  =====================================================
check                     line and figures
========================  =====================================================
bad inputs of the checks  EXPECTED PASS: all 22 bad inputs were caught (the new
                          one a shift SDC that holds ``scan_enable`` constant)
reset unknowns            XCHECK PASS, on the patched RTL
scan shift                SCAN PASS mma_tile; SCAN PASS khaki_mma (13 chains,
                          chain 11 of 2,716 flops, not inverting)
Vt share                  VT PASS: SLVT 8.2% at the top, 0.2% in the tile
flat timing, SS           FLAT PASS SS: spread 14.2 ps (u_tile_3_0 to
                          u_tile_3_1)
flat timing, FF           FLAT PASS FF: spread 14.1 ps (u_tile_2_1 to
                          u_tile_3_1)
scan enable, SS           SCAN_ENABLE PASS SS: setup +5,931.1 ps at 98,246
                          core_clk endpoints and +7,184.8 ps at 152 ring_clk
                          endpoints, hold +140.2 and +174.8 ps
scan enable, FF           SCAN_ENABLE PASS FF: hold +92.8 ps (core_clk,
                          ``u_tile_3_1/g_col[8].g_row[2].u_pe.acc_q[18]/SE``)
                          and +123.7 ps (ring_clk), setup +6,732.0 and
                          +7,397.9 ps
insertion and skew        INSERTION PASS SS: 558.7 ps, skew 74.4 ps;
                          INSERTION PASS FF: 390.6 ps, skew 70.1 ps
Liberty views             LIBERTY PASS at SS, TT and FF
abstracts                 ABSTRACT PASS mma_tile, ABSTRACT PASS khaki_mma
hand-off SDC              HANDOFF SDC FAIL: 3 items (shift, SS, TT and FF) in the
                          make; HANDOFF SDC PASS with the fixed writer
crossings                 CROSSINGS PASS, 50 crossings; its bad input fails as it
                          must
floorplan of the layouts  FLOORPLAN PASS at both levels, top 53.9%
glitch                    GLITCH PASS: 0 of 1,050 top nets over 0.24, worst
                          0.214 (SS, ``clk_tile_2_2_out``) and 0.235 (FF, a
                          column feeder clock net); its bad input fails
========================  =====================================================

The flat timing of each instance and adjacent pair is in
``runs/eco_signoff_3_tables.rst``, generated from this run's logs by
``scripts/flat_tables.py``. The record of the top moved with the new shift
mode: 67,318 timed endpoints (56,136 in eco_signoff_1), 34,198 under an
exception (652), since the 10 ns bound from ``scan_enable`` covers every
endpoint that it reaches; the tile's exceptions went from 2 to 1, the case
analysis in shift mode.

Before and after
----------------

=========================================  ================  ================
figure                                     eco_signoff_1     eco_signoff_3
                                           (1.1)             (1.2)
=========================================  ================  ================
logical change                             15 flops, 41      15 flops, 60
                                           gates             gates
cells added / removed / moved              66 / 12 / 0       86 / 19 / 0
nets rerouted                              176               227
setup func SS / hold FF                    +21.5 / +3.1 ps   +23.8 / +3.1 ps
scan_enable in shift mode                  not timed         timed, see above
refused accesses answered as done under    19 of 188 (1.1    0 of 188
a core reset (bench ``reset`` run)         RTL, this sweep)
=========================================  ================  ================

What went wrong or unchecked
----------------------------

- eco_signoff_2 failed as above. eco_signoff_3's make failed the hand-off
  SDC check; the run of record of release 1.2 is eco_signoff_4 (commit
  321d61c, ``runs/eco_signoff_4.rst``), whose make passed every check.
- The hand-off SDC check failed in eco_signoff_3's make and passed only when
  run again with the fixed writer on the same build, outside the make.
- No release run was made on 1.2, so its figures have not been measured a
  second time against this record, and no hand-off manifest of 1.2 exists.
- ``ID`` still reads the 1.0 value (review finding E3), so software cannot
  tell 1.2 from 1.0 or 1.1 by the register map.
- The refused-access sweep ran on the 1.1 RTL (19 failures) and on the 1.2
  RTL (none); it was not run on the 1.0 RTL, whose lines are the same.
- No mutant is drawn in the changed ``ring_error`` logic; the sweep fails on
  the RTL without the mend.
