First routed tile and its sign-off
==================================

The tile went through global routing, detailed routing, extraction and the GDS
merge for the first time, and then through a whole sign-off run
(``signoff run signoff/mma_tile.toml``). Global routing ended without overflow
(the tightest gcells at 81% of what detailed routing can fill), and the router
left no marker after its fifth pass.

The layout passed placement, grid, routing, DRC, LVS, corners, parasitics,
slack, clocks, sdc, constrained and exceptions, and the equivalence of the final
netlist with the RTL. Some figures from the report::

   pass setup/func/SS 0.037319 ns (at least 0), inject_strobe to inject_bit_q[1]$_SDFFE_PP0P_/D
   pass hold/func/FF 0.005886 ns (at least 0), g_col[6].g_row[3].u_pe.drain_valid_q$_SDFF_PP0_/QN to g_col[7].g_row[3].u_pe.acc_q[0]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk 0.011506 ns (at most 0.05), ... 0 of 1262 port registers over
   pass slew/func/TT 32.399 ps (at most 60), g_col[1].g_row[0].u_pe.pipe_data_q[29]$_DFF_P_/CLK; 0 of 5415 pins over

The one failure of the layout was electrical::

   fail port_buffers: 329 ports meet logic with no buffer or pad between: act_in_first[1], act_in_last[3], ...

The hop pins went straight into the bypass muxes and out of the PE registers.
The placement stage now puts a buffer on every port (``buffer_ports``) before
repair. 581 buffers were added, and the next run of slack, electrical and
clocks passed.

The other failures do not come from the layout. The testbench stops at its
first ring read in all 12 runs (the answer header is 00), so bench is open,
coverage and mutants stop, and power and IR drop have no workload to run.
Every gate-level simulation of the synthesized netlist fails the assertion
``a_map_only_when_empty`` in the configuration block. The check record failed
because no row of the tile was recorded yet.

=====================  ==========  ==========
figure                 first run   target
=====================  ==========  ==========
setup, func, SS        +37.3 ps    0
hold, func, FF         +5.9 ps     0
clock latency, SS      163 ps      about 220 ps
clock skew             24 ps       under 100 ps
port register skew     11.5 ps     30 ps
clock slew, TT         32.4 ps     60 ps
SLVT share             1.2%        35%
cell area              4,411 um2
utilization            61.4%
DRC, LVS, router       clean
IR drop                not run     0.5%
=====================  ==========  ==========
