Tile clock tree and hold buffers
================================

The trial tree of the placed tile needed 1,658 hold buffers, and we looked for
their causes before routing. With the tree built and no repair, 1,149 ends
missed hold at FF: 598 D pins and 551 scan inputs. Three causes stood out.

Every clock gate of the RTL is the smallest cell, ICGx1, and 108 of them drive
the 34 flops of an accumulator, drain or pipeline register. Their slow edge put
those flops 30 to 40 ps after the rest of the PE. The drain to pipeline shift
inside a PE is a flop, an inverter and a flop, so it failed hold wherever the
two gates drifted apart (``pipe_data_q`` at -12 ps). The stage now sizes each
gate by its load (ICGx2 up to 12 flops, ICGx3 up to 24, ICGx4 above).

The PE regions were exclusive, so the tree and hold repair found room only in
the 1 um channels between them. The tree builder said so::

   [WARNING CTS-0907] The rows have little room left. The tree is built for a slew of 59 ps at the registers.
   [INFO CTS-0901]  Latency 153.0 - 195.6 ps, skew 42.6 ps, largest slew at a register 58.8 ps, wire 6860 um

The regions are now inclusive. A PE's cells stay in its own region, and other
cells may enter, so the leaves of the tree sit beside their flops::

   [INFO CTS-0901]  Latency 164.8 - 187.5 ps, skew 22.7 ps, largest slew at a register 39.3 ps, wire 8046 um

The scan chains were stitched in bands across the whole tile, so neighbours in
a chain hung on different gates. The tile has its own stitcher now
(``flow/tile/scan_stitch.tcl``). It walks the PE grid from the scan ports and
takes a PE's flops clock net by clock net, which leaves 251 changes of clock net
in the two chains.

================================  ============  ============  ==========  ==========
tree at the clock tree stage      hold buffers  skew (ps)     slew (ps)   setup (ps)
================================  ============  ============  ==========  ==========
trial tree                        1,658         35.2          58.7        +1.7
gates sized by load               972           42.6          58.8        +10.1
and inclusive regions             717           22.7          39.3        +0.3
================================  ============  ============  ==========  ==========

About 500 ends remain, and nearly all of them are hop inputs. Their minimum
input delay of -10 ps against the mean clock arrival, with 10 ps of
uncertainty and the 5 ps margin, asks for about 30 ps of delay behind each
such pin. That is the hold delay that each tile carries by design, so the
channels between tiles stay plain.

A tighter ``-max_skew`` (15 to 30 ps) and smaller leaf clusters changed the
hold buffer count by less than 60 either way, so neither was kept. Setup at
the clock tree stage stood at +0.3 ps on the configuration inputs, where hold
repair had slowed ``inject_strobe``. Global routing repair brought it back to
+29 ps.
