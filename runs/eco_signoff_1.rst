Whole sign-off run of release 1.1
=================================

One ``make signoff`` on a clean checkout of commit 6173fbf, placed beside the
working checkout so that the lock check judged, with ``build/`` linked to an
empty folder under /var/cache. From nothing, it built the tile, the 1.0 top
and the release 1.1 ECO on it, signed off the tile and the ECO'd top with
``--record``, and started the project's own checks on the ECO's layout. The
rebuilt 1.0 top's DEF is byte for byte that of release_1, and the ECO's DEF
and 1.1 views equal those of the development build eco_1 and the committed
``views/1.1/``.

Verdicts
--------

::

   SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS khaki_mma_eco: 31 passed; not applicable: antenna, faults, record
   mma_tile figures: ... setup_slack_ns=0.032582 hold_slack_ns=0.007004 power_mw=9.0949 ...
   khaki_mma_eco figures: ... synth_cells=33249 setup_slack_ns=0.02148 hold_slack_ns=0.00313 power_mw=248.66 ...

The tile's figures equal its record, which was left as it was. The ECO'd
top recorded 16 figures under ``khaki_mma_eco`` in ``runs/signoff.csv``.
From the ECO'd top's report:

- frozen: ports, pins, pin order, outline and placement unchanged, the 12
  listed removals being the only placement changes; 66 cells added (goal at
  most 112), 12 removed, 1 resized, 0 moved, 176 nets rerouted;
- equiv and rtl: the routed netlist equals the patched synthesis and the
  patched RTL, with ``scan_enable`` low;
- bench 16 of 16 and gatesim 24 of 24 (every run on the netlist from three
  random starts and from all ones) with the patched testbench; coverage
  99.4% of lines and 99.0% of branches; mutants 90% (27 of 30) and 90% of
  control (18 of 20), the survivors 12, 13, 21, 96 and 101 of 1.0;
- slack: setup +21.5 ps (``load_valid`` into ``u_load.load_ready``), hold
  +3.1 ps at FF; worst slew 230.7 ps at ``clk_north/A`` at SS, 233.8 ps at
  FF (limit 320); port registers within 11.4 ps of their mean (limit 50);
- static drop 1.06% on VDD and 0.82% on VSS (limit 1.5%), an estimate on
  the SRAMs' stated power; power 248.7 mW on the workload at TT;
- DRC: 258 rules on 548 of the 2,736 windows, as in 1.0; routing, LVS (the
  kit has no LVS deck, so the GDS's metal and vias were traced) and the
  rebuilt 1.1 views pass.

The make ran from 22:04 to 23:35 for the three builds and both sign-off
runs (1 h 31 min), and the largest process held 28.8 GB.

Own checks
----------

The first make ran the own checks on the ECO's layout up to the insertion
check at FF, and then stopped at 23:53, when the session's shell was
restarted after the machine's disk had filled. Its make had read every check
until then: none had failed. The checks that it had not reached ran in a
second make on the same build, ``make -k check-insertion check-liberty
check-abstract check-handoff-sdc check-crossings check-floorplan-final
check-glitch CHECK_LEVEL=eco`` (37 min, exit 0). Every own check passes at
SS and FF.

========================  ======  =====================================================
check                     make    line and figures
========================  ======  =====================================================
bad inputs of the checks  first   EXPECTED PASS: all 21 bad inputs were caught
reset unknowns            first   XCHECK PASS, on the patched RTL
scan shift                first   SCAN PASS mma_tile; SCAN PASS khaki_mma (13 chains,
                                  chain 11 of 2,716 flops, not inverting)
Vt share                  first   VT PASS: SLVT 8.2% at the top, 0.2% in the tile
flat timing, SS           first   FLAT PASS SS: spread 14.2 ps (u_tile_3_0 to
                                  u_tile_3_1), tile edges setup +351.2 ps
flat timing, FF           first   FLAT PASS FF: spread 14.1 ps (u_tile_2_1 to
                                  u_tile_3_1), tile edges hold +21.8 ps
insertion and skew, SS    first   INSERTION PASS SS: 558.7 ps, skew 74.4 ps
insertion and skew, FF    second  INSERTION PASS FF: 390.6 ps, skew 70.1 ps
Liberty views             second  LIBERTY PASS at SS, TT and FF (setup within 5.55 ps
                                  of flat timing at SS)
abstracts                 second  ABSTRACT PASS mma_tile, ABSTRACT PASS khaki_mma
hand-off SDC              second  HANDOFF SDC PASS
crossings                 second  CROSSINGS PASS, 50 crossings; its bad input (a span
                                  buffer moved) fails as it must
floorplan of the layouts  second  FLOORPLAN PASS at both levels, top 53.9%
glitch                    second  GLITCH PASS: 0 of 1,050 top nets and 0 of 281 tile
                                  nets over 0.24 at SS and FF, worst 0.214 (SS,
                                  ``clk_tile_2_2_out``) and 0.235 (FF, a column
                                  feeder clock net); its bad input fails as it must
========================  ======  =====================================================

What went wrong or unchecked
----------------------------

The stop of the first make is the run's one departure from a single
``make signoff``. The builds and both sign-off runs had ended before it, the
checks that it ran had all passed, and the second make ran the rest on the
same files. A release run on the same commit came next (its own record).
