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
One whole `make signoff` on a clean checkout of commit adcd907 (layout of
6e152f2, run record top_signoff_5) gave SIGNOFF PASS for `mma_tile` (28
checks) and for `khaki_mma` (30 checks). Every own check passes but the
glitch check, which finds 17 top nets into clock or reset pins over
its limit of 0.24 of the supply, so the top is not signed off by the
project's own bar. The adjacent-tile clock spread that missed in the run
before (21.8 ps) now reads 13.1 ps at SS and 10.4 ps at FF. Release 1.0
has had no release run. RTL freeze is at commit 9a72303.

## Targets and results

Figures come from the whole run top_signoff_5 on commit adcd907, its tile
part and its own checks, unless another run is named. Records are in `runs/`,
and `runs/top_signoff_5_tables.rst` gives the flat timing of each instance and
each adjacent pair.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.0 GHz | tile +32.6 ps; top +36.7 ps | top_signoff_5 |
| hold, every corner and mode | 0 ps | tile +7.0 ps; top +3.5 ps | top_signoff_5 |
| slew, capacitance | Liberty and SDC limits | pass at both levels; worst top slew 236.9 ps against 320 | top_signoff_5 |
| crossings of the tile grid, slew at SS | 288 ps target | 50 crossings, worst span 206.9 ps (the north clock crossing 236.9 ps), jogs 7.2 um at most | top_signoff_5 (crossing check) |
| coupled glitch at clock and reset pins | 0.24 of the supply | **17 top nets over, 0.425 at worst (clk_south_turn_out, FF); tile 0.169 at worst** | top_signoff_5 (glitch check) |
| accumulate loop, each of the 16 instances, flat | 0 ps | +60.7 ps in every instance | top_signoff_5 |
| operand hop inside each instance, flat | 0 ps | +271.4 ps in every instance | top_signoff_5 |
| inside each instance, flat, setup SS / hold FF | 0 ps | +60.7 / +8.1 ps in every instance | top_signoff_5 |
| every tile edge, flat, setup SS / hold FF | 0 ps | +341.2 / +16.4 ps worst | top_signoff_5 |
| clock arrival spread, adjacent tiles, SS / FF | 20 ps | 13.1 / 10.4 ps widest (u_tile_2_1 to u_tile_2_2 at both) | top_signoff_5 |
| insertion delay, core_clk to any flop or SRAM, SS / FF | 595 ps | 559.5 / 385.4 ps | top_signoff_5 |
| clock skew over all flops, SS / FF | 100 ps | 69.7 / 66.1 ps | top_signoff_5 |
| port registers against their mean arrival | 50 ps | tile 13.6 ps, top 19.3 ps | top_signoff_5 |
| throughput, K = 256, weights used 4 times | 480 of 512 MACs a cycle | 495.5 | top_signoff_5 |
| tile cells | 26,000 planned | 25,931 counted by sign-off without buffers and ties | top_signoff_5 |
| top cells of its own | 33,600 planned, 34,000 in the limits | 33,164 counted by sign-off without buffers and ties | top_signoff_5 |
| utilization of the final layouts | tile 58%, top 53% | tile 60.3%, top 53.8% (within 3 points of the targets) | top_signoff_5 (floorplan check) |
| outline, tile ratio, channels | tile about 1.6:1, channels at most 10 um | tile 1.59:1 (110.2 x 69.1 um); channels 8.02 to 8.11 um | top_signoff_5 (floorplan check) |
| SLVT share | at most 35% a level | tile 0.2%, top 10.0% | top_signoff_5 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.17%; top 1.06% (VDD) and 0.82% (VSS), an estimate on the SRAMs' stated power | top_signoff_5 |
| DRC, LVS, routing | clean | clean at both levels (deck on part of the die) | top_signoff_5 |
| power, workload at TT | | tile 9.1 mW; top 248.4 mW | top_signoff_5 |
| mutants caught, all / control | 85% / 70% | tile 96.7% / 95.0%; top 90.0% / 90.0% | top_signoff_5 |
| scan shift through every chain | pass | pass, 13 chains at the top, 2 in the tile | top_signoff_5 |

`runs/signoff.csv` holds the figures that top_signoff_5 recorded, and
`runs/runs.csv` the table of all runs. The whole make took 2 h 44 min, the
top's sign-off 83 min of it, and its largest process held 26.6 GB.

## Open items

- Glitch at clock and reset pins: 17 top nets read over 0.24 of the
  supply (13 clock-tree nets, worst clk_south_turn_out at 0.425 at FF, pushed by clk_root_south_out beside it; the reset net net20070 at 0.363, the tie nets net8577 and net8580 into two tile-reset synchronizers at 0.28 at SS, and net20072 at 0.247). The clock nets are pushed by earlier
  branches of the same tree that run beside them along the strips, and the
  reset and tie nets by neighbouring clock and signal wires. A stronger driver
  does not cure a wire whose coupling sets it (an ECO trial that sized 18 reset
  buffers up made the reset nets worse), and the router draws non-default
  spacing at the default width, so the fix needs routes kept apart by other
  means. The item stands in `signoff/pending`. The tile passes.
- The clock trunk's halves are not the same wire: the pin is in the south
  strip and the channels carry no cells, so the south half takes its length
  along its strip. Route guides for a loop over the grid were not followed
  by the router (runs/top_clock_trunk.rst). Both halves pass the same cells,
  and the offsets come from sign-off's extraction at SS and FF.
- No release run (`make signoff SIGNOFF_RELEASE=--release`) and no
  `make handoff` on the recorded commit, so release 1.0 is not signed off.
- Mutants: the bars pass. Seven survivors of the whole run change no port
  value that the interface fixes, and runs/mutants_1.rst gives the reason
  for each; the eighth (the injection decode of one PE) is caught by the
  injection sweep since mutants_1.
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

On commit 1399ba4 it passed in 20 minutes (1,213 s). It runs the sign-off command's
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
