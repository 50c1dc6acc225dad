First clock tree of the top
===========================

The new clock tree stage builds the ``core_clk`` and ``ring_clk`` trees on the
placement of top_r5, with the clock wires priced on M5. The tiles' clock pins are
sinks that carry their own insertion from the tiles' views, about 170 ps at
SS. After the tree the stage repairs slew, setup and hold at the global-route
estimate.

The ``ring_clk`` tree is small and even (154 sinks, 126 to 128 ps). The
``core_clk`` tree misses the insertion limit by about 220 ps. Its trunk from
the south-middle pin is a string of single-fanout BUFx12f cells, 30 to 45 ps
each, before the first real branch. The late branch to the feeders in the
north-west corner sets the latency, and every other branch was padded to it::

   1   17.0   23.9   29.3   41.1 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   1   20.1   26.3   42.7   83.9 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
   2   11.6   19.1   31.4  398.2 ^ clkbuf_10_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
                60.3   18.5  593.9 ^ u_tile_1_0/core_clk (mma_tile)

==========================================  ==============  ===============
figure at SS, global-route estimate         limit           this run
==========================================  ==============  ===============
insertion, port to top flops (ps)           595             752 to 816
insertion, port to tile pins (ps)                           572 to 619
insertion, port to tile flops (ps)          595             about 740 to 813
SRAM clock pins (ps)                                        754 to 795
spread between adjacent tiles (ps)          20 planned      46
worst setup (ps)                            0               -111
worst hold at FF after repair (ps)          0               -22.5
==========================================  ==============  ===============

Setup now fails at the injection pins of the inner tiles (-111 ps at
``u_tile_2_1/inject_row[0]``) and in the unload unit (-61 ps), and hold at
the ``unload_data`` outputs (-22.5 ps), after 188 hold buffers.

Four trials changed little:

==========================================  ===================  ===========
trial                                       top flops (ps)       tiles (ps)
==========================================  ===================  ===========
looser skew bound                           778 to 832           50
longer buffer distances, BUFx24 root        826 to 876           75
clock wires priced on M7                    733 to 792           50
on M7 with BUFx8 to BUFx24 only             725 to 766           79
==========================================  ===================  ===========

The last column is the largest spread between adjacent tiles. The tree needs a planned trunk, an
H-tree from the pin up the middle channel and over the grid on M7 with its
buffers at the grid's edges, so that the tile pins are reached in about
400 ps and the strips' registers about 190 ps after them. Until then the
stage is a trial and its database is not used further. Overflow after the
tree was not read. Global and detailed
routing were not run.
