# Khaki-MMA

Khaki-MMA is an output-stationary INT8 systolic matrix engine for the NPU of
an automotive ADAS SoC, built on ASAP7 for 1.0 GHz. Each command computes one
16 x 32 block of 32-bit sums over a depth of 1 to 256. The array is 16 copies
of one hardened tile (`mma_tile`, 4 x 8 PEs and a spare column) under a top
(`khaki_mma`) with eight SRAMs, operand feeders, a residue-checking drain
collector, a sequencer and a configuration ring node.

![The routed top](doc/images/khaki_mma_routed.png)

The picture is drawn by `flow/top/picture.tcl` from the routed top.

**Status: the sign-off command passes at both levels; one own check misses.**
One whole `make signoff` on a clean checkout of commit 09ddde1 (layout of
f8d0dbb, run record top_signoff_4) gave SIGNOFF PASS for `mma_tile` (28
checks) and for `khaki_mma` (30 checks). Every own check passes but the flat
timing check at SS, which finds the clocks of two adjacent tiles 21.8 ps
apart against the specification's 20 ps, so the top is not signed off by the
project's own bar. Release 1.0 has had no release run. RTL freeze is at
commit 9a72303.

## Targets and results

Figures come from the whole run top_signoff_4 on commit 09ddde1, its tile
part and its own checks, unless another run is named. Records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.0 GHz | tile +12.4 ps; top +46.7 ps | top_signoff_4 |
| hold, every corner and mode | 0 ps | tile +7.3 ps; top +3.4 ps | top_signoff_4 |
| slew, capacitance | Liberty and SDC limits | pass at both levels; worst top slew 282.6 ps against 319.9 | top_signoff_4 |
| crossings of the tile grid, slew at SS | 288 ps target | 84 crossings, worst span 249.2 ps, jogs 2.5 um at most | top_signoff_4 (crossing check) |
| coupled glitch on crossings at reset or clock pins | 0.24 of the supply | 0.00 on both reset spans | top_signoff_4 (crossing check) |
| accumulate loop, each of the 16 instances, flat | 0 ps | +60.1 ps in every instance | top_signoff_4 |
| operand hop inside each instance, flat | 0 ps | +245.5 ps in every instance | top_signoff_4 |
| inside each instance, flat, setup SS / hold FF | 0 ps | +60.1 / +8.1 ps in every instance | top_signoff_4 (FF run by hand on its build) |
| every tile edge, flat, setup SS / hold FF | 0 ps | +362.1 / +7.6 ps worst | top_signoff_4 (FF run by hand on its build) |
| clock arrival spread, adjacent tiles, SS / FF | 20 ps | **21.8 ps at SS, missed** (u_tile_1_0 to u_tile_2_0); 15.3 ps at FF | top_signoff_4 (FF run by hand on its build) |
| insertion delay, core_clk to any flop or SRAM, SS / FF | 595 ps | 565.8 / 387.2 ps | top_signoff_4 |
| clock skew over all flops, SS / FF | 100 ps | 76.6 / 60.1 ps | top_signoff_4 |
| port registers against their mean arrival | 30 ps tile, 50 ps top | tile 7.3 ps, top 20.8 ps | top_signoff_4 |
| throughput, K = 256, weights used 4 times | 480 of 512 MACs a cycle | 495.5 (482.8 with the hand-over stretched) | top_signoff_4 |
| tile cells | 26,000 planned | 25,934 synthesized, 27,879 placed | top_signoff_4 |
| top cells of its own | 33,600 planned, 34,000 in the limits | 33,556 synthesized, 33,549 counted by sign-off without buffers and ties, 50,514 placed | top_signoff_4 |
| outline | 7,700 and 275,000 um2 | tile 7,614 um2 (110.2 x 69.1 um), top 269,440 um2 | top_signoff_4 |
| SLVT share | at most 35% a level | tile 0.7%, top 9.0% | top_signoff_4 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.16%; top 1.06% (VDD) and 0.82% (VSS), an estimate on the SRAMs' stated power | top_signoff_4 |
| DRC, LVS, routing | clean | clean at both levels (deck on part of the die) | top_signoff_4 |
| power, workload at TT | | tile 9.2 mW; top 250.3 mW | top_signoff_4 |
| scan shift through every chain | pass | pass, 13 chains at the top, 2 in the tile | top_signoff_4 |

`runs/signoff.csv` holds the figures that top_signoff_4 recorded, and
`runs/runs.csv` the table of all runs. The whole make took 2 h 46 min, the
top's sign-off 103 min of it, and its largest process held 26.7 GB.

## Open items

- Clock arrival spread between adjacent tiles: 21.8 ps at SS against 20 ps
  (u_tile_1_0 to u_tile_2_0), so the flat timing check fails. Rows 0 and 1
  arrive about 20 ps before rows 2 and 3. The clock stage balances the tree
  on the layout tool's extraction, on which the same layout reads 9.2 ps,
  and sign-off's extractor reads the two long wires of the south trunk about
  16 ps slower. A trial that took the clock offsets from OpenROAD's
  extraction corrected the south half but moved one tile's leaf buffer 32 um
  further out, and missed by 25.1 ps. A second routed trial for the offsets
  met 19.7 ps at SS but read 23.2 ps at FF. Neither was kept
  (runs/top_signoff_4.rst).
- The flat timing check at FF did not run inside the make, because its
  recipe stopped at the SS failure. It was run by hand on the same build and
  passes; the Makefile now runs both corners.
- 18 short reset-tree and tie nets read 0.26 to 0.66 of the supply by the
  crossing check's glitch bound, which judges crossings only, so they are
  noted and open (design review R24).
- No release run (`make signoff SIGNOFF_RELEASE=--release`) and no
  `make handoff` on the recorded commit, so release 1.0 is not signed off.
- The mutant bars pass. Seven survivors of the whole run change no port
  value that the interface fixes, and runs/mutants_1.rst gives the reason
  for each.
- The SRAMs have no GDS in the kit, so the top's GDS holds their abstracts,
  and figures that rest on their typical-only views are estimates.

## RTL freeze

The RTL is frozen at commit 9a72303. Coverage of lines and branches is met at
both levels (the sign-off's coverage check passes), mutants pass their bars
and the testbench passes on the RTL and on the netlists. Later RTL changes
need a reason from a report, a review finding or a failing test.

## Using the repository

The test command, run by CI on a clean checkout, is

    .ci/run

On commit e6d9a2f it passed in 20 minutes (1,217 s). It runs the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, synthesis and the flow through placement of
the tile with an equivalence proof of the placed netlist, early sign-off at
both levels, the top through placement, and the project's floorplan check.

`make tile` and `make top` build the levels stage by stage into `build/`, and a
stage reruns only when the content of its inputs changes. `make signoff` runs
the sign-off command on the tile and then the top, and the project's own
checks (`make signoff SIGNOFF_RELEASE=--release` applies the release bars); `make handoff` builds the GDS, LEF, Liberty, netlist, SPEF and SDC
of each level for chip integration.

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off; synthesis, layout, simulation and
equivalence tools, whose versions, commands and the step each runs are in
`tools/README.rst`; OpenROAD for pictures, the top's parasitics and the
crossing check, KLayout for the GDS
merge, Verilator, and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mma_pkg.sv` holds the sizes |
| `tb/` | top-level testbench, unit benches, behavioural models of the kit's SRAMs and clock gate |
| `model/` | bit-exact reference model and the writer of `tests/cases/` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout stages of the tile and the top |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | records of the runs that decided something |

## Sizing

The first synthesis of the tile at four PE rows gave 26,047 cells, nearest
the planned 26,000, so `ROWS` in `rtl/mma_pkg.sv` stays at 4. Three rows would
keep 27 of the 36 PEs, an estimated 20,000 cells, further from the planned size.
