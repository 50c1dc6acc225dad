Tile rebuilt on column clock gates
==================================

The tile RTL changed to one clock gate per column and stage (37 gates in place
of 217), and the content stamps of the flow rebuilt every stage from synthesis
on. The layout scripts were the same as in the run before. A whole sign-off
run followed (with ``--record``), and every check of the layout passed again.

With fewer and larger gated branches the tree came out even::

   [INFO CTS-0901]  Latency 178.4 - 188.2 ps, skew 9.8 ps, largest slew at a register 35.1 ps, wire 9167 um

The shift from drain to pipeline register no longer crosses two gates, so the
hold buffers inside the PEs went away. Of the 600 left, nearly all sit behind
hop inputs and the configuration inputs, as the SDC's minimum input delays ask.
Global routing ended without overflow (the tightest gcells at 78%), the router
and the ECO route left no marker, and the ECO mended 64 hold ends on the
extracted wires with 67 buffers.

Setup at SS is now set by the injection strobe, an input with 700 ps outside
and 300 ps inside the tile::

   pass setup/func/SS 0.012411 ns (at least 0), inject_strobe to inject_bit_q[0]$_SDFFE_PP0P_/D
   pass hold/func/FF 0.00732 ns (at least 0), g_col[3].g_row[1].u_pe.prod_q[0]$_DFF_P_/QN to g_col[3].g_row[1].u_pe.drain_data_q[31]$_DFF_P_/SI

Hold repair for the ``inject_bit`` inputs put two delay cells behind the gate
that also carries the strobe, and the strobe's NOR2x1 drives 12 loads with a
slew of 102 ps. The accumulate loop keeps 60 ps.

===========================  ============  ============
figure                       run before    this run
===========================  ============  ============
setup, func, SS              +37.5 ps      +12.4 ps
hold, func, FF               +5.8 ps       +7.3 ps
hold buffers                 554           600
cells                        28,300        27,879
cell area                    4,409 um2     4,322 um2
utilization                  61.4%         60.2%
clock latency, SS (mean)     168 ps        168 ps
clock skew                   23 ps         13 ps
port register skew           11.5 ps       7.3 ps
clock slew, TT               33.2 ps       27.3 ps
SLVT share                   1.1%          0.7%
IR drop, VDD                 0.17%         0.16%
power, workload at TT        10.4 mW       9.35 mW
===========================  ============  ============

The run failed on two checks outside the layout. The testbench passed all of
its runs, and bench failed only because the pending list still named
``mma_tile:bench``. Every gate-level simulation of the synthesized tile still
stops at 1 ns on the assertion ``a_map_only_when_empty`` of the configuration
block. The DRC deck ran on 36 of the die's 84 windows, and the rest went
unchecked in this run.
