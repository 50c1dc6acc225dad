First whole sign-off run of the top
===================================

A whole run of ``khaki_mma`` on the first routed build (top_r9_route, before
the repair at TT and the port buffers of top_r9_route2), from a copy of the
working tree at commit 51d464b with the signed-off tile, with the feed
points of ``signoff/khaki_mma.sources.toml`` and three times the patience.
Lock reads N/A in that copy, outside the folder that holds the locked
limits.

Function, logic, power and layout checks pass at the top, among them
coverage, mutants, gate-level simulation, equivalence, crossings, LVS and
IR drop::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed      (VDD 1.50%, VSS 1.05% at the 550 and 540 feed points)
   PASS  lvs          7 of 7 items passed      (SRAMs as their LEF pins; the tile traced to its pins)

The constraint checks (sdc, constrained, exceptions) and macros pass too.
The routing check passes (no marker, open or short), DRC passes on the 548
of the die's 2,736 windows that its deck drew (the SRAMs as black boxes),
levels passes on the tile's own passing run, and the throughput goal passes.
The run ended in::

   SIGNOFF FAIL khaki_mma (not signed off): 24 passed; failed: structure, slack, clocks, electrical, record

Record failed only because runs/signoff.csv had no row for the top yet (the
run was not made with --record). The other four failures::

   FAIL  structure    fail unread_input: 23 unread inputs not listed ...: cmd_data[0], ...
   FAIL  electrical   fail slew/func/SS: 5 pins over; worst rebuffer8087/A 0.3416 ns (at most 0.32), clk_north/A 0.3394 ns
                      fail port_buffers: 39 ports meet logic with no buffer or pad between
   FAIL  slack        fail hold/func/FF: -0.033846 ns, g_unit_reset[4].u_unit_reset.rst_out_n to u_row_feeder.skew_first[8]; 175 of 27555 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.058413 ns (at most 0.05), u_load.port_data[242]/CLK at 0.4469, mean 0.5053; 333 of 1178 port registers over

The unread inputs are bits 22 to 0 of the command word, which no command
uses; they are now listed with that reason. The final build of top_r9_route2
buffers every port and repairs hold at TT too, and its subset run passes
electrical and misses hold at FF by 1.5 ps on five command inputs, so the
electrical and the larger hold misses here belong to the first build only.
Setup passes at every corner (+18.7 ps at SS on this build). The load
port's registers in the south-west corner are clocked up to 58 ps before
the mean arrival, against 50 ps; their register tap needs one more stage.

IR drop on VDD reads exactly the top's share of 1.5%, worst away from the
feeds, with each tile counted at the 9.2 mW of its own run and the SRAMs at
the specification's 9 and 5 mW. It has no margin, and rests on the SRAMs'
stated power.

==========================  ============  ============================
check                       limit         first routed build
==========================  ============  ============================
setup, SS                   0 ps          +18.7 ps
hold, FF                    0 ps          -33.8 ps on 175 ends
clock-path slew             320 ps        341.6 ps on 5 pins
IR drop, VDD / VSS          1.5%          1.50% / 1.05%
coverage, mutants, gatesim  pass          pass
LVS                         pass          pass
==========================  ============  ============================
