Top placement on the staged resets
==================================

This run took the top through placement on the RTL that stages the core
reset through two flops to every unit and tile, gates the port handshakes
from their own synchronizer and registers commands in a two-entry stage by
the south pins. The settings were those of the first placed top, and the
tile's timing views were not read, so the tile pins were not timed.

At the global-route estimate in the functional mode the worst slack went from
-842 ps to -39 ps. The reset legs are now flop to flop and came out with
7 ps (``tile_row_rst_n``) and 62 ps (``tile_rst_n``) to spare, and the
command stage to the sequencer's input stage with 11 ps. What is left lies
inside the units, and no timing repair had run::

   u_collector.err_count[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  945.70  984.77  -39.07 (VIOLATED)
   u_sequencer.u_inflight.level[0]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_SL)  943.48  977.06  -33.58 (VIOLATED)
   u_load.load_ready$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)  936.00  941.51   -5.51 (VIOLATED)

The flow mode leaves ``scan_enable`` free and timed its 10,764 scan-enable
pins at 1 GHz after a 500 ps input delay. It missed by 308 ps, with the
``tile_rst_n`` flops by the east edge the furthest from the pin.

Read afterwards with the tile's views, the same layout missed by 815 ps at
the tiles' injection pins, because each shared injection field was one net
from ``u_config`` to all 16 tiles (257 fF behind one inverter, 3.2 ns of
slew). The scan outputs of the east tiles missed their port budget by up to
84 ps.

==============================  ===========  =========
figure                          first top    this run
==============================  ===========  =========
WNS, func, SS, routes (ps)      -842         -39
TNS, func (ps)                  -53,431      -193
scan_enable, flow (ps)          not read     -308
tile pins, views read (ps)      not read     -815
overflow                        0            0
utilization                     53.6%        53.4%
==============================  ===========  =========

The placement estimate, which prices every wire at the platform's average
layer, read -613 ps. Setup decisions on the top are taken at the global-route
estimate, which puts the long nets over the grid on M7.
