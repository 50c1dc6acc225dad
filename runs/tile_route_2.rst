Port buffers, hold padding, power grid and the ECO stage
========================================================

After the first routed tile, four changes went into the layout, and a whole
sign-off run followed. Every check of the layout passed.

Port buffers. ``buffer_ports`` now runs in the placement stage, and 581
buffers took the hop pins, so the electrical check passes.

Hold padding. At global routing the hold repair found no end under the 5 ps
margin (worst +6.2 ps) and still added 458 buffers, because the layout tool
also pads every end that meets the margin narrowly::

   [INFO RSZ-9495] 930 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 458 hold buffers.

The hold repairs now pad only the ends that miss the margin (the option is kept
with the tools). The ECO stage then found 2.1 ps on the extracted wires and
mended it.

Power grid. Without a workload, the tile was first checked for drop with
OpenROAD's own analysis at 0.2 input activity (36 mW at TT, far above the
workload's 10.4 mW). It read 0.79% of drop, worst in the last 5 um of the
rails at the east edge, which had no M5 strap. The M5 and M6 straps now stand
at a pitch of 2.7 um in place of 5.4, and the same estimate read 0.34%.

ECO stage. ``flow/tile/eco.tcl`` extracts the routed tile, and passes it on
unchanged when setup, hold and the limits are met. Otherwise it repairs,
takes up the wires of every net whose pins changed, and routes those again.
Sign-off read hold 2.6 ps worse than our own extraction on this layout, so
the ECO asks 8 ps of hold, and sign-off then read 5.8 ps. It added 155
buffers and touched 310 nets, and the router left no marker.

===========================  ============  ============
figure                       first run     this run
===========================  ============  ============
setup, func, SS              +37.3 ps      +37.5 ps
hold, func, FF               +5.9 ps       +5.8 ps
hold buffers                 1,217         554
cells                        28,352        28,300
cell area                    4,411 um2     4,409 um2
clock skew                   24 ps         23 ps
port register skew           11.5 ps       11.5 ps
clock slew, TT               32.4 ps       33.2 ps
IR drop, VDD                 not run       0.17%
power, workload at TT        not run       10.4 mW
electrical                   fail          pass
===========================  ============  ============

The run still failed, on checks outside the layout. The testbench passed 11
of its 12 runs, and its reset run stopped with the host stuck (``0 commands,
35 beats, 1 unloads left``, after a core reset in mid-traffic). Mutants and
coverage need that run to pass. Every gate-level simulation of the
synthesized tile stopped at 1 ns on the assertion ``a_map_only_when_empty``
of the configuration block. The sign-off ran its DRC deck on 36 of the die's
84 windows, so the rest of the die went unchecked by it in this run.
