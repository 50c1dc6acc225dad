Top sign-off of the clean build
===============================

A whole run of ``khaki_mma`` from ``make signoff`` on a clean checkout of
commit 0460d25, after tile_signoff_2, on the build top_r10 rebuilt from
synthesis. The rebuilt netlist is byte for byte that of top_r10, so the flow
repeats exactly.

::

   SIGNOFF FAIL khaki_mma (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  slack        fail hold/func/FF: -0.002814 ns (at least 0), cmd_data[39] to u_cmd_stage.entry[1][39]$_DFFE_PP_/D; 5 of 27701 endpoints miss
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst rebuffer7910/A 0.3389 ns (at most 0.32)

Everything else passes, the clock checks among them: the port registers lie
within 18.7 ps of their mean arrival (the load port's were 58.4 ps away on
top_r9_route), and IR drop reads 1.06% on VDD.

Causes and fix
--------------

The layout's timer read +3.4 ps of hold on those five command inputs after
the ECO. Sign-off counts an input's minimum delay from the early arrival at
the reference register of the port budget, the register nearest the mean
arrival, and the layout's timer from the late one, so the inputs read 6 ps
better there. OpenSTA alone also reads +3.5 ps on this build, so neither it
nor the layout's timer stands in for sign-off at the ports. The ECO now
buffers every end behind an input until it meets 12 ps in the layout's
timer (36 ends), and also repairs slew and capacitance on the extracted
wires, which the ECO had not run, so the long net behind rebuffer7910
(19 ps over the 320 ps limit) was left. Both changes are in commit
ecddbb8. The subset run top_r10_eco on that ECO passes slack at every mode
and corner, but the slew miss stays: the net runs 340 um up over the tile
grid on M7, where no buffer can stand, and the layout's timer reads its
slew as 251 ps, so its repair sees nothing to mend. Wires of twice the width
and spacing for the 82 nets over 250 um (top_r10_wide) mended that net and
put two others at 351 ps, and were not kept. The miss stands in
signoff/pending. A route of such nets through a side strip, where repeaters
can stand, was not tried.

==============================  ============  ==================
figure                          limit         top_signoff_2
==============================  ============  ==================
setup, SS / TT / FF             0 ps          +69.4 / +172.7 / +216.4 ps
hold, SS / TT / FF              0 ps          +4.2 / +0.4 / **-2.8** ps
clock-path and data slew        320 ps        **338.9 ps**, one pin
clock latency, mean, SS                       473.8 ps
port registers from the mean    50 ps         18.7 ps
IR drop, VDD / VSS              1.5%          1.06% / 0.82%
power, workload at TT                         250.3 mW, 218.2 of it in tiles and SRAMs
lines / branches covered        90%           99.4% / 99.0%
mutants caught                  85% / 70%     86.7% / 90.0%
cells placed                                  50,372 own, 448,445 at all levels
die area                        275,000 um2   269,440 um2
DRC, LVS, routing               clean         clean (deck on part of the die)
==============================  ============  ==================

The make run stopped after this failure, so the project's own checks ran
outside make, on the layout with the ECO of ecddbb8 (runs/top_checks_2.rst). Not judged: lock, as
for tile_signoff_2; rebuilt, with no released views listed yet. The SRAMs'
figures rest on typical-only views and are estimates.
