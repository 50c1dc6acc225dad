First routed top
================

The top now goes on from the clock stage of top_r9_cts through global and
detailed routing (``top-route``) to a final database, netlist, parasitics
and GDS (``top-final``), and writes its abstract and a timing view a corner
(``top-views``). The GDS merges the kit's cell layouts and the routed tile.
The platform ships no layout for ``fakeram_256x128`` and
``fakeram7_256x256``, so those two keep the pins and obstructions of their
LEF in the GDS.

First build, two corners
------------------------

The layout stages repaired at SS and FF only. Routing left no marker, and
the flow's own timing on the extracted wires read +42.3 ps of setup at SS
and -0.5 ps of hold at FF. The sign-off subset on it
(``--only slack,electrical,clocks``) failed hold at TT, which no stage had
repaired, and at FF::

   FAIL  slack        44 of 48 items passed, 1400 s
         fail hold/func/TT: -0.014051 ns (at least 0), g_unit_reset[4].u_unit_reset.rst_out_n$_DFF_PN0_/QN to u_row_feeder.skew_first[8]$_SDFF_PP0_/D; 14 of 27555 endpoints miss
         fail hold/func/FF: -0.033846 ns (at least 0), g_unit_reset[4].u_unit_reset.rst_out_n$_DFF_PN0_/QN to u_row_feeder.skew_first[8]$_SDFF_PP0_/D; 175 of 27555 endpoints miss
   FAIL  electrical   6 of 13 items passed, 1399 s
         fail slew/func/SS: 5 pins over; worst rebuffer8087/A 0.3416 ns (at most 0.32), clk_north/A 0.3394 ns (at most 0.32)
         fail port_buffers: 39 ports meet logic with no buffer or pad between: cmd_valid, load_data[103], load_data[106], load_data[11], load_data[130] and 34 more

   FAIL  clocks       15 of 16 items passed, 2000 s
         fail port_skew/func/SS/core_clk: 0.058413 ns (at most 0.05), u_load.port_data[242]$_DFFE_PP_/CLK at 0.4469, mean 0.5053; 333 of 1178 port registers over

Setup passed in every mode and corner (+18.7 ps at SS), and the clock
checks passed but for the port registers. The load unit's registers hang on
the south-west tap, which comes 58 ps before the mean, so that tap needs an
extra stage. The slew misses are
the end of the north trunk (``clk_north/A`` and ``clk_north_registers/A``,
339 ps at every corner, since the 320 um of M7 sets it) and three signal
nets that enter the grid.

Second build, three corners and port buffers
--------------------------------------------

The stages now read TT as well, so that every repair sees all three
corners, and the repair stage buffers every switching port
(``buffer_ports``: 86 inputs and 283 outputs) before its electrical repair.
Routing again left no marker, and the flow's own timing on the extracted
wires read +33.4 ps of setup and +5.7 ps of hold.

The port buffers moved the south strip's cells, and the south trunk's turn
now comes about 25 ps earlier against the north trunk. At the global-route
estimate the top's flops arrive 517 to 604 ps after the port, 9 ps over the
limit, and adjacent tiles 33.7 ps apart, against 19.8 ps in the first
build. The turn distance (165 um) needs setting again for this placement.

=========================================  ============  ============
figure                                     first build   second build
=========================================  ============  ============
setup, SS, extracted, flow (ps)            +42.3         +33.4
hold, extracted, flow (ps)                 -0.5          +5.7
router markers                             0             0
top flops, port to clock pin (ps)          512 to 589    517 to 604
adjacent tiles (ps)                        19.8          33.7
hold buffers in the netlist                13,239        12,720
=========================================  ============  ============

The sign-off subset on this build passed the electrical items and all but
two slack items. Its clock checks had not finished when this record was
written::

   PASS  electrical   13 of 13 items passed, 1370 s
   FAIL  slack        46 of 48 items passed, 1370 s
         fail hold/func/FF: -0.001545 ns (at least 0), cmd_data[43] to u_cmd_stage.entry[0][43]$_DFFE_PP_/D; 5 of 27555 endpoints miss, by 0.004865 ns in all
         fail hold/shift/FF: -0.001545 ns (at least 0), cmd_data[43] to u_cmd_stage.entry[0][43]$_DFFE_PP_/D; 5 of 27555 endpoints miss, by 0.004865 ns in all

Setup is +39.0 ps at SS in func mode, and hold +9.2 ps at SS and +4.7 ps
at TT. The five hold misses are command inputs into the command stage at FF,
under 2 ps each.

A build with three corners but without the port buffers read +12.9 ps of
setup and -5.9 ps of hold on the extracted wires, and was not kept.

A wide trunk (0.16 um on M6 and M7, 0.12 um on M4 and M5, as a non-default
rule) took the north trunk's end slew from about 300 ps to 149 ps at the
estimate. On the extracted wires the halves then came apart and the final
hold read -43.1 ps, so the rule is not in the flow.

Unchecked
---------

Only slack, electrical and clocks of the sign-off were run. DRC, LVS,
antennas, power, IR drop, the grid and flat timing were not. The GDS holds
no layout for the SRAMs. The tile flops' insertion is the pin arrival plus
the tile view's largest clock arc, not flat timing.
