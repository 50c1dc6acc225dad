# Khaki-MMA

Khaki-MMA is an output-stationary INT8 systolic matrix engine for the NPU of
an automotive ADAS SoC, built on ASAP7 for 1.0 GHz. Each command computes one
16 x 32 block of 32-bit sums over a depth of 1 to 256. The array is 16 copies
of one hardened tile (`mma_tile`, 4 x 8 PEs and a spare column) under a top
(`khaki_mma`) with eight SRAMs, operand feeders, a residue-checking drain
collector, a sequencer and a configuration ring node.

![The routed tile](doc/images/mma_tile_routed.png)

**Status: not signed off.** The tile has a SIGNOFF PASS from a whole run of
the sign-off command (run tile_signoff_1, commit 5b660dd). The top is placed
with timing met at the global-route estimate; its clock tree, routing and
whole sign-off run are open, so the design as a whole is not signed off.

## Targets and results

Figures of the tile come from its passing sign-off run `tile_signoff_1`
(layout of `tile_route_3`); figures of the top from its placement and clock
tree runs, named in the last column.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, setup | 1.0 GHz | tile +12.4 ps (sign-off); top +13.4 ps at placement, global-route estimate | tile_signoff_1, top_r9 |
| hold at FF | 0 ps | tile +7.3 ps (sign-off); top not yet routed | tile_signoff_1 |
| throughput, K = 256, weights used 4 times | 480 of 512 MACs a cycle | 495.5 (block period 262) | bench run workload |
| same, hand-over stretched by 8 cycles | 480 | 482.8 | bench run handover |
| tile cells | 26,000 planned, 52,000 locked | 25,934 synthesized, 27,879 placed | tile_signoff_1 |
| top cells of its own | 17,000 planned, 34,000 locked | about 32,000 synthesized | top_r8 |
| tile utilization, outline | 58%, about 1.6:1 | 60.2% routed, 110.2 x 69.1 um (1.59:1) | tile_signoff_1 |
| top utilization, channels | 53%, at most 10 um | 53.6%, 8.0 to 8.1 um | top_r8 |
| SLVT share | at most 35% a level | tile 0.7%, top 7.8% | tile_signoff_1, top_r8 |
| insertion delay, core_clk port to any flop | at most 595 ps | tile alone 168 ps mean at sign-off (CTS reported 178 to 188 ps); top with the stock tree 846 to 906 ps, **missed** | tile_signoff_1, top_r8_cts |
| clock skew | at most 100 ps | tile 13 ps | tile_signoff_1 |
| port registers against the mean arrival | 30 ps | tile 7.3 ps | tile_signoff_1 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.16% (VDD), 0.14% (VSS) | tile_signoff_1 |
| tile DRC, LVS, routing | clean | clean (the deck ran on 36 of 84 windows) | tile_signoff_1 |
| power, workload at TT | | tile 9.35 mW | tile_signoff_1 |

Every figure names the run that produced it; the records are in `runs/`, with
the table of runs in `runs/runs.csv` and the tile's recorded sign-off figures
in `runs/signoff.csv`.

## Open items

- The top's clock tree: the stock tree misses the insertion limit by about
  300 ps and needs the planned trunk from the pin to the grid centre
  (`runs/top_r5_cts.rst`). The top is not yet routed, so no GDS, IR drop,
  deck result, flat timing across the hierarchy or whole sign-off run exists
  for it.
- The tile's whole run is to be repeated on the final testbench, which has
  gained the case of R14 since.
- Mutant survivors that no port-level test reaches are listed in
  `runs/top_function_1.rst` with their reasons. RTL freeze is not declared.

## Using the repository

The test command, run by CI on a clean checkout, is

    .ci/run

It runs the sign-off command's lock, design and bench checks at both levels
(mutants once the bench passes), synthesis and the flow through placement of
the tile with an equivalence proof of the placed netlist, early sign-off at
both levels, the top through placement, and the project's floorplan check.

`make tile` and `make top` build the levels stage by stage into `build/`, and a
stage reruns only when the content of its inputs changes. `make signoff` runs
the sign-off command on the tile and then the top, and the project's own
checks; `make handoff` gathers the views for chip integration. Both need the
top's routed database, which does not exist yet.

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
