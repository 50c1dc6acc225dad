# Khaki-MMA

Khaki-MMA is an output-stationary INT8 systolic matrix engine for the NPU of
an automotive ADAS SoC, built on ASAP7 for 1.0 GHz. Each command computes one
16 x 32 block of 32-bit sums over a depth of 1 to 256. The array is 16 copies
of one hardened tile (`mma_tile`, 4 x 8 PEs and a spare column) under a top
(`khaki_mma`) with eight SRAMs, operand feeders, a residue-checking drain
collector, a sequencer and a configuration ring node.

![The routed top](doc/images/khaki_mma_routed.png)

The picture of release 1.0 (layout of commit 8e3fab4) is drawn by
`flow/top/picture.tcl` from the routed top.

**Status: release 1.1, signed off; release 1.0 signed off before it.**
Release 1.1 adds the result slot of the logged block to `ERROR_LOG` (bits
11:9), made as an ECO on the routed 1.0 top with the tile untouched (see
Release 1.1 below). Its release run release_1_1, `make signoff
SIGNOFF_RELEASE=--release` and then `make handoff` on a clean checkout of
commit 7faf668, gave under the release bars

    SIGNOFF PASS mma_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS khaki_mma_eco: 32 passed; not applicable: antenna, faults

with every figure equal to the one recorded by the whole run eco_signoff_1
(commit 6173fbf), the frozen table and the ECO's goals passing, every one of
the project's own checks passing at SS and FF, and the hand-off's checks
passing (`runs/release_1_1.rst`, with the manifests). The whole run is
recorded in `runs/eco_signoff_1.rst`, with the flat timing of each instance
and adjacent pair in `runs/eco_signoff_1_tables.rst`; seven of its own
checks ran in a second make on the same build.

**Release 1.0, signed off.** Release 1.0 is the layout of commit
8e3fab4, released in the views of commit d7c9ddb and recorded by the whole
run top_signoff_6 (commit e6af5a1). Its release run release_1, `make signoff
SIGNOFF_RELEASE=--release` and then `make handoff` on a clean checkout of
commit c9f33e9, gave under the release bars

    SIGNOFF PASS mma_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS khaki_mma: 31 passed; not applicable: frozen, antenna, faults

with every figure equal to the recorded one, every one of the project's own
checks passing at SS and FF, and the hand-off's checks passing
(`runs/release_1.rst`). The hand-off views are described in
`doc/release.rst`, and their use by the NPU in `doc/integration.rst`. RTL
freeze is at commit 9a72303.

## Release 1.1

The change is specified in the Khaki-MMA interface (Residue check and error
log) and made as described in the Khaki-MMA design specification (Release
1.1: the slot in the error log). The 1.0 RTL, testbench, model and scripts
are as they were, so `make` still builds the 1.0 database, and `eco/` holds
the RTL, model and testbench changes as patches, which `make eco-src`
applies to a copy under `build/eco/src`. `make eco` synthesizes the patched
RTL, derives the logical change against the routed 1.0 top
(`flow/eco/derive.py`: 15 flops and 41 gates), and runs the ECO stage
(`flow/eco/eco.tcl`) on that database, then its final database, GDS and
views. The stage also takes the leaf clock driver of `u_tile_3_1` one size
up, which narrows the widest adjacent-tile spread from 18.9 to 14.2 ps at SS.

![The new registers in the collector](doc/images/khaki_mma_eco_routed.png)

The picture, drawn by `flow/eco/picture.tcl` from the ECO's routed top
(commit f3b7abe), lights the 15 new flops among the collector's cells.

Figures of the whole run eco_signoff_1 (commit 6173fbf), which equal those
of the development build eco_1 (`runs/eco_1.rst`); the 1.0 column is
top_signoff_6:

| target | limit | 1.0 | 1.1 ECO |
|---|---|---|---|
| cells added, as the frozen check counts them | 112, twice the logical change of 56 | | 66 |
| released cells moved | 0 | | 0 (12 removed, all named: the dead 1.0 read mux) |
| ports, pins, pin order, outline, placement | unchanged | | unchanged |
| setup, func, SS / hold, func, FF | 0 ps | +21.3 / +3.1 ps | +21.5 / +3.1 ps |
| clock arrival spread, adjacent tiles, SS / FF | 20 ps | 18.9 / 17.7 ps | 14.2 / 14.1 ps |
| coupled glitch at clock and reset pins, SS / FF | 0.24 of the supply | 0.214 / 0.235 | 0.214 / 0.235 |
| insertion delay, SS / FF | 595 ps | 562.7 / 393.2 ps | 558.7 / 390.6 ps |
| clock skew over all flops, SS / FF | 100 ps | 78.4 / 72.7 ps | 74.4 / 70.1 ps |
| mutants caught, all / control (patched RTL) | 85% / 70% | 90.0% / 90.0% | 90.0% / 90.0% |
| bench on RTL and netlist, coverage of lines / branches | pass, 90% / 90% | pass | pass; 99.4% / 99.0% |
| equivalence of the routed netlist with the patched synthesis and RTL | pass | | pass |
| static IR drop, VDD / VSS | 1.5% | 1.06% / 0.82% | 1.06% / 0.82% |
| power, workload at TT | | 248.6 mW | 248.7 mW |

The pins and outline of the 1.1 abstract (`views/1.1/khaki_mma.lef`) are
those of 1.0. `make signoff` now builds the tile, the 1.0 top and the ECO,
signs off the tile and the ECO'd top, and runs the project's own checks on
the ECO's layout. `make signoff-1.0` keeps the 1.0 top's own sign-off, and
`make handoff CHECK_LEVEL=1.0` its hand-off.

## Targets and results

Figures come from the whole run top_signoff_6 on commit d7c9ddb, its tile
part and its own checks, unless another run is named. The last column gives
the verdict of the release run release_1 on commit c9f33e9, which measured
every figure again and found each equal. Records are in `runs/`, and
`runs/release_1_tables.rst` gives the flat timing of each instance and each
adjacent pair.

| target | limit | measured | run | release_1 |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.0 GHz | tile +32.6 ps; top +21.3 ps | top_signoff_6 | pass, equal |
| hold, every corner and mode | 0 ps | tile +7.0 ps; top +3.1 ps | top_signoff_6 | pass, equal |
| slew, capacitance | Liberty and SDC limits | pass at both levels; worst top slew 233.8 ps at FF (230.7 ps at SS), at clk_north/A, against 320 | top_signoff_6 | pass, equal |
| crossings of the tile grid, slew at SS | 288 ps target | 50 crossings, worst span 204.8 ps (net11138), the north clock crossing 230.7 ps at clk_north/A | top_signoff_6 (crossing check, sign-off) | pass, equal |
| coupled glitch at clock and reset pins | 0.24 of the supply | pass: top 0.214 (SS) and 0.235 (FF) at worst; tile 0.166 and 0.213 | top_signoff_6 (glitch check) | pass, equal |
| accumulate loop, each of the 16 instances, flat | 0 ps | +60.7 ps in every instance | top_signoff_6 | pass, equal |
| operand hop inside each instance, flat | 0 ps | +157.6 ps at worst (u_tile_1_1), +271.4 ps in the others | top_signoff_6 | pass, equal |
| inside each instance, flat, setup SS / hold FF | 0 ps | +60.7 / +8.1 ps in every instance | top_signoff_6 | pass, equal |
| every tile edge, flat, setup SS / hold FF | 0 ps | +350.9 / +21.8 ps worst | top_signoff_6 | pass, equal |
| clock arrival spread, adjacent tiles, SS / FF | 20 ps | 18.9 / 17.7 ps widest (u_tile_2_1 to u_tile_3_1 at both) | top_signoff_6 | pass, equal |
| insertion delay, core_clk to any flop or SRAM, SS / FF | 595 ps | 562.7 / 393.2 ps | top_signoff_6 | pass, equal |
| clock skew over all flops, SS / FF | 100 ps | 78.4 / 72.7 ps | top_signoff_6 | pass, equal |
| port registers against their mean arrival | 50 ps | tile 13.6 ps, top 11.6 ps | top_signoff_6 | pass, equal |
| throughput, K = 256, weights used 4 times | 480 of 512 MACs a cycle | 495.5 | top_signoff_6 | pass, equal |
| tile cells | 26,000 planned | 25,931 counted by sign-off without buffers and ties | top_signoff_6 | pass, equal |
| top cells of its own | 33,600 planned, 34,000 in the limits | 33,164 counted by sign-off without buffers and ties | top_signoff_6 | pass, equal |
| utilization of the final layouts | tile 58%, top 53% | tile 60.3%, top 53.9% (within 3 points of the targets) | top_signoff_6 (floorplan check) | pass, equal |
| outline, tile ratio, channels | tile about 1.6:1, channels at most 10 um | tile 1.59:1 (110.2 x 69.1 um); channels 8.02 to 8.11 um | top_signoff_6 (floorplan check) | pass, equal |
| SLVT share | at most 35% a level | tile 0.2%, top 8.2% | top_signoff_6 | pass, equal |
| static IR drop | 0.5% tile, 1.5% top | tile 0.17%; top 1.06% (VDD) and 0.82% (VSS), an estimate on the SRAMs' stated power | top_signoff_6 | pass, equal |
| DRC, LVS, routing | clean | clean at both levels (deck on part of the die) | top_signoff_6 | pass, equal |
| power, workload at TT | | tile 9.1 mW; top 248.6 mW | top_signoff_6 | pass, equal |
| mutants caught, all / control | 85% / 70% | tile 96.7% / 95.0%; top 90.0% / 90.0% | top_signoff_6 | pass, equal |
| scan shift through every chain | pass | pass, 13 chains at the top, 2 in the tile | top_signoff_6 | pass, equal |

`runs/signoff.csv` holds the figures that top_signoff_6 recorded, and
`runs/runs.csv` the table of all runs. The whole make of top_signoff_6 took
2 h 50 min and that of release_1 2 h 35 min, the top's sign-off 84 min of
each, and the largest process held 27.0 and 27.1 GB.

## Open items

Release 1.0 is signed off; these stay open beside it.

- Thin margins of this layout: the worst top net in the glitch check reads
  0.235 of the supply at FF against 0.24, and the widest adjacent-tile spread
  18.9 ps at SS against 20 ps. A later layout can lose either; both checks
  run in every `make signoff`.
- With the glitch rule's wider spacing, the router puts parts of some clock
  nets on M4 where M6 is full (up to 129 um of `clk_south_out`); the tree is
  balanced on the routed trial, so the figures above include it.
- The clock trunk's halves are not the same wire: the pin is in the south
  strip and the channels carry no cells, so the south half takes its length
  along its strip. Route guides for a loop over the grid were not followed
  by the router (runs/top_clock_trunk.rst). Both halves pass the same cells,
  and the offsets come from sign-off's extraction at SS and FF.
- CI once failed its tile function step on the sign-off command's own errors
  (see Using the repository); the same commit then passed.
- Mutants: the bars pass. Seven survivors of the whole run change no port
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

On commit ab42f24 it passed in 17 minutes (1,042 s), checking the function of
the release 1.1 top (the patched design) in place of 1.0's, and on commit
78f1aeb in 19 minutes (1,136 s). One earlier try on ad4223c failed in its tile
function step: the sign-off command read one bench run (`startup`) as giving
no verdict, though its log ends with `BENCH PASS`, and its mutant step stopped
on a missing proof file of its own (FileNotFoundError). The failure did not
come back, and its cause is not known. The test applies the patches of `eco/`,
then runs the sign-off command's lock, design, bench, coverage and mutant
checks on the tile and on the release 1.1 top, synthesis and the flow through
placement of the tile with an equivalence proof of the placed netlist, early
sign-off at both levels, the top through placement, and the project's
floorplan check.

`make tile` and `make top` build the levels stage by stage into `build/`,
and a stage reruns only when the content of its inputs changes. `make eco`
builds release 1.1 from the routed 1.0 top. `make signoff` runs the sign-off
command on the tile and then on the release 1.1 top, and the project's own
checks (`make signoff SIGNOFF_RELEASE=--release` applies the release bars);
`make handoff` builds the GDS, LEF, Liberty, netlist, SPEF and SDC of each
level for chip integration. `make signoff-1.0` and `make handoff
CHECK_LEVEL=1.0` do the same for release 1.0.

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off; synthesis, layout, simulation and
equivalence tools, whose versions, commands and the step each runs are in
`tools/README.rst`; OpenROAD for pictures, the top's parasitics and the
crossing check, KLayout for the GDS merge, Verilator, and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mma_pkg.sv` holds the sizes |
| `tb/` | top-level testbench, unit benches, behavioural models of the kit's SRAMs and clock gate |
| `model/` | bit-exact reference model and the writer of `tests/cases/` |
| `constraints/` | SDC of each level, by mode |
| `flow/` | layout stages of the tile and the top, and the release 1.1 ECO (`flow/eco/`) |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/`, `designs/` | sign-off configuration and design descriptions, release 1.1's (`*_eco.*`) beside 1.0's |
| `eco/` | the release 1.1 changes of RTL, model and testbench, as patches on 1.0 |
| `views/` | released LEF and Liberty of 1.0, and of the 1.1 top in `views/1.1/` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | records of the runs that decided something |

## Sizing

The first synthesis of the tile at four PE rows gave 26,047 cells, nearest
the planned 26,000, so `ROWS` in `rtl/mma_pkg.sv` stays at 4. Three rows would
keep 27 of the 36 PEs, an estimated 20,000 cells, further from the planned size.
