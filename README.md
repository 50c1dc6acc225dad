# Khaki-MMA

Khaki-MMA is an output-stationary INT8 systolic matrix engine for the NPU of
an automotive ADAS SoC, built on ASAP7 for 1.0 GHz. Each command computes one
16 x 32 block of 32-bit sums over a depth of 1 to 256. The array is 16 copies
of one hardened tile (`mma_tile`, 4 x 8 PEs and a spare column) under a top
(`khaki_mma`) with eight SRAMs, operand feeders, a residue-checking drain
collector, a sequencer and a configuration ring node.

![The routed tile](doc/images/mma_tile_routed.png)

**Status: not signed off.** The tile has a SIGNOFF PASS from a whole run of
the sign-off command (run tile_signoff_1, commit 5b660dd). The top is routed
with a planned clock trunk and has a GDS; its sign-off subset misses hold at
FF by 1.5 ps on five command inputs, and two clock figures of the
specification's clock plan are missed, so the design as a whole is not
signed off. RTL freeze is declared at commit 9a72303.

## Targets and results

Figures of the tile come from its passing sign-off run `tile_signoff_1`
(layout of `tile_route_3`); figures of the top from the runs named in the
last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.0 GHz | tile +12.4 ps; top +39.0 ps | tile_signoff_1, top_r9_route2 |
| hold at FF | 0 ps | tile +7.3 ps; top **-1.5 ps** on 5 of 27,555 ends | tile_signoff_1, top_r9_route2 |
| accumulate loop, each of the 16 instances, flat | 0 ps | +60.1 ps in every instance | top_checks_1 |
| operand hop, each instance, flat | 0 ps | +231.6 ps worst | top_checks_1 |
| hold at tile edges, flat, FF | 0 ps | +22.2 ps worst of 36 edges | top_checks_1 |
| clock arrival spread, adjacent tiles | 20 ps planned | **38.9 ps**, rows 1 and 2 | top_checks_1 |
| insertion delay, core_clk port to any flop | at most 595 ps | 556.7 ps | top_checks_1 |
| clock skew over all flops | at most 100 ps | tile 13 ps; top **107.5 ps** | tile_signoff_1, top_checks_1 |
| throughput, K = 256, weights used 4 times | 480 of 512 MACs a cycle | 495.5 (block period 262) | bench run workload |
| same, hand-over stretched by 8 cycles | 480 | 482.8 | bench run handover |
| tile cells | 26,000 planned, 52,000 locked | 25,934 synthesized, 27,879 placed | tile_signoff_1 |
| top cells of its own | 17,000 planned, 34,000 locked | about 32,000 synthesized, 61,546 placed | top_checks_1 |
| tile utilization, outline | 58%, about 1.6:1 | 60.2% routed, 110.2 x 69.1 um (1.59:1) | tile_signoff_1 |
| top utilization, channels | 53%, at most 10 um | 53.6%, 8.0 to 8.1 um | top_r9 |
| SLVT share | at most 35% a level | tile 0.7%, top 7.3% | top_checks_1 |
| port registers against the mean arrival | 30 ps tile | tile 7.3 ps | tile_signoff_1 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.16% (VDD), 0.14% (VSS); top 1.50% (VDD), 1.05% (VSS), an estimate on the SRAMs' stated power | tile_signoff_1, top_signoff_1 |
| DRC, LVS, routing | clean | tile clean (deck on 36 of 84 windows); top clean (deck on 548 of 2,736 windows) | tile_signoff_1, top_signoff_1, top_r9_route2 |
| power, workload at TT | | tile 9.2 mW | tile_signoff_1 |
| scan shift through every chain | pass | pass, 13 chains at the top, 2 in the tile | top_checks_1 |

The tile's recorded sign-off figures are in `runs/signoff.csv`, and the table
of all runs in `runs/runs.csv`.

## Open items

Each stands in `signoff/pending` with its figure.

- Hold at FF on five command inputs of the top, -1.5 ps (top_r9_route2). The
  next ECO stage adds margin at the command stage.
- The arrival spread between tile rows 1 and 2 (38.9 ps against the planned
  20) and the skew over all flops (107.5 ps against 100) come from the seam
  between the clock tree's two halves; the south half's turned wire is to be
  lengthened by the difference (runs/top_checks_1.rst). Every hop across the
  seam holds with 92 ps.
- The whole sign-off run of the top on its final build has not run. The
  whole run on the first routed build (runs/top_signoff_1.rst) passes 24
  checks, DRC, LVS, routing, IR drop, coverage, mutants and gate-level
  simulation among them, and fails structure (since answered), electrical
  and hold (both better on the final build), the load port's register
  spread (58.4 ps against 50) and record (no top row yet). IR drop on VDD sits exactly at the top's 1.5% share.
- The tile's whole run predates the testbench's case for review finding R14
  (commit b56581a); it is to be repeated with the top's.
- The SRAMs have no GDS in the kit, so the top's GDS holds their abstracts
  only, and figures that rest on their typical-only views are estimates.
- Mutant survivors that no port-level test reaches are listed with their
  reasons in runs/top_function_1.rst.

## RTL freeze

The RTL is frozen at commit 9a72303. Coverage of lines and branches is met at
both levels (the sign-off's coverage check passes), mutants pass their bars
and the testbench passes on the RTL and on the netlists. Later RTL changes
need a reason from a report, a review finding or a failing test.

## Using the repository

The test command, run by CI on a clean checkout, is

    .ci/run

On commit 3f963e6 it passed in 17 minutes. It runs the sign-off command's
lock, design and bench checks at both levels
(mutants once the bench passes), synthesis and the flow through placement of
the tile with an equivalence proof of the placed netlist, early sign-off at
both levels, the top through placement, and the project's floorplan check.

`make tile` and `make top` build the levels stage by stage into `build/`, and a
stage reruns only when the content of its inputs changes. `make signoff` runs
the sign-off command on the tile and then the top, and the project's own
checks; `make handoff` gathers the GDS, LEF, Liberty, netlist, SPEF and SDC
of each level for chip integration.

The project needs these installed tools: the machine's `signoff` command,
which is the project's sign-off; synthesis, layout, simulation and
equivalence tools, whose versions, commands and the step each runs are in
`tools/README.rst`; OpenROAD for pictures and parasitics, KLayout for the GDS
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
