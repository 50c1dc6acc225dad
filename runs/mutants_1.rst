Mutant survivors of the whole run, and a better injection test
==============================================================

The whole run top_signoff_4 passed the mutant bars at both levels, with six
survivors at the top and two at the tile. We took each of them through the
RTL to find what it changes at the ports. One changes a result that the
testbench never asked for, and the inject run now catches it. The other
seven change no port value that the interface fixes, and the reasons are
listed below so that each can be checked against the RTL.

Both mutant checks ran as ``signoff run signoff/LEVEL.toml --only
design,bench,mutants -j 4`` on the frozen RTL, once on the testbench of
commit af50aa2 (before) and once on commit 0784e2e (after). The draw is the
same in both, since it follows the RTL's text.

Injection sweep
---------------

Survivor 19 disables the injection decode of one PE, row 0 and physical
column 3 of ``u_tile_1_0``, which is array row 4, column 3. The inject run
armed every tile, but only at the few positions that its case file draws,
and never at that one. The run now ends with nine blocks that arm all
sixteen tiles at once. Block b arms physical column b of every tile, on row
(b + tile row + tile column) mod 4 of the tile, so the four tiles of a tile
row flip four different rows and each tile's flips pass through all its
rows. The last block bypasses a column in every tile and arms logical
column 7, which lands on the spare. Every physical column of every tile is
then flipped once, 144 flips in all, and the unloads check each flipped
value against the model. The log is read once after the sweep::

   [23336] injection sweep: ERROR_LOG 8008f183

that is the first flip of the sweep (row 3, column 24) and 143 more. With
mutant 19 on, the run fails at the missing flip and at the count::

   BENCH FAIL block 14 (K 4) row 4 column 3: got ffffce30, expected ffffce34
   BENCH FAIL register 05 reads 8008e183, expected 8008f183

Survivors
---------

===================================================  ==============================================
survivor                                             outcome
===================================================  ==============================================
top 12 (all): ``mma_col_feeder.sv:32``, bit 4 of     Not catchable, equivalent. The weight residue
lane 2 stuck at 0 in ``value[2*i+:2] == 2'd3`` of    lets the digit of bits 5:4 through as 3 where
``g_stage[2].g_lane[2].g_last.res``                  it would be 0, and adds it to the top digit
                                                     (b6 + b7, at most 2). ``residue_add(3, x)``
                                                     equals ``residue_add(0, x)`` for x of 0 to 2,
                                                     and all 256 byte values give the same residue.
top 13 (all): ``mma_reset_sync.sv:11``,              Not catchable at the ports. The stage still
``g_unit_reset[6].u_unit_reset.rst_out_n`` never     releases on the same edge, and only its
reset (configuration unit)                           assertion moves from the reset's fall to the
                                                     next core edge. In that one cycle of a reset of
                                                     at least 32 cycles the tiles, sequencer and
                                                     collector are already in reset, and the port
                                                     outputs fall with the port reset. The ring
                                                     node learns of the reset through two-flop
                                                     synchronizers on a 5 ns clock. The interface
                                                     leaves it open whether a write in flight is
                                                     acknowledged before a core reset, so a
                                                     1 ns later acknowledge breaks no stated rule.
top 19 (all): ``mma_tile.sv:264``,                   Caught by the injection sweep of the inject
``inject_physical == 4'(p)`` stuck at 0 in           run.
``u_tile_1_0.pe_inject``
top 21 (all): ``mma_clock_gate.sv:9``, test pin of   Not catchable, power only. The operand stage
``u_tile_2_2.g_col[6].u_operand_gate`` stuck at 1    of that column is clocked every cycle. A
                                                     value it takes while all four rows are invalid
                                                     is disowned by the valid flags, which run on
                                                     the ungated clock, as the column's gate already
                                                     does for invalid rows while another row is
                                                     valid. The later stages use only values taken
                                                     with a valid.
top 96 (control): ``mma_tile.sv:53``, reset value    Not catchable at the ports. The register holds
of ``u_tile_1_2.bypass_en_q`` stuck at 1             1 only from the first reset edge to the first
                                                     edge after the release, and takes the map on
                                                     that edge. Throughout that time every valid
                                                     flag of the tile is clear and the spare's clock
                                                     is open in any case, so the selects move no
                                                     valid data.
top 101 (control): ``mma_tile.sv:180``,              Not catchable, power only. The drain stage of
``u_tile_3_3.g_col[4].u_drain_gate.enable`` stuck    that column is clocked every cycle, and the
at 1                                                 extra values travel with a low valid. The
                                                     collector takes a drain slot only when its
                                                     valid is set.
tile 9 (all): ``mma_pe.sv:82``,                      Not catchable at the ports. The weight valid
``g_col[2].g_row[1].u_pe.wgt_valid_q`` stuck at 0    only opens the operand gate of the PEs below,
                                                     ORed with the activation valid, and feeds the
                                                     tile's busy signal, which only an assertion
                                                     reads. Both operands of one depth index reach
                                                     a PE in the same cycle, so the two valids are
                                                     equal at every PE (the PE's ``operands_meet``
                                                     assertion holds in every run).
tile 105 (control): ``mma_tile.sv:52``,              Not catchable at the ports. With the register
``bypass_en_q`` inverted                             inverted a tile bypasses physical column
                                                     ``bypass_col_q`` when the map names none and
                                                     bypasses nothing when it names one. The
                                                     interface gives the same results with or
                                                     without a bypassed column, every hop takes one
                                                     cycle, and injection maps through the same
                                                     register, so no value or cycle changes at a
                                                     port. It would show only on a column that is
                                                     really faulty.
===================================================  ==============================================

The bench cannot reach inside the engine, and the mutated design is a flat
netlist, so assertions on gated registers inside the tiles were not an
option for 21 and 101. The sign-off's proof could not settle any of the
seven within its time on a design of this size, so they stay survivors.

Results
-------

The after runs repeat every survivor but 19, which the inject run now
catches::

   before  PASS  mutants      2 of 2 items passed, 858 s
   after   PASS  mutants      2 of 2 items passed, 773 s
   after   19,all,caught,test=inject,"rtl/mma_tile.sv:264: 'inject_physical == 4'(p)' stuck at 0, ..."

The tile's two survivors stay, with the reasons above.

====================================  =================  =================
figure                                before (af50aa2)   after (0784e2e)
====================================  =================  =================
top mutants caught, all               86.7% (26 of 30)   90.0% (27 of 30)
top mutants caught, control           90.0% (18 of 20)   90.0% (18 of 20)
tile mutants caught, all              96.7% (29 of 30)   96.7% (29 of 30)
tile mutants caught, control          95.0% (19 of 20)   95.0% (19 of 20)
inject run, core cycles               7,985              23,525
all twelve runs, core cycles          89,623             105,163
inject run, seconds                   2.4                6.8
====================================  =================  =================

The sweep costs 148 ring accesses of about 100 core cycles each, which is
most of the added time. Measured by scripts/run_bench.sh on an otherwise
busy machine, the twelve runs took 27.4 s before and 38.3 s after. The two
numbers do not compare, because the reset run alone read 8.3 s and 13.3 s.
The stable figures are the core cycles above and the inject run's 4.4 s, so
the bench should now take about 32 s on a quiet machine, still under the 40 s
that the sign-off command advises. The mutant checks took 858 s and 773 s
(top) and 257 s and 231 s (tile) with ``-j 4``, within the noise of the load.

Not run: coverage and gate-level simulation on the new testbench, and CI as
a whole.
