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

**Status: release 1.2, signed off by the whole run eco_signoff_4; its
release run is not made.** Release 1.2 keeps a refused ring access an error
through a core reset and times `scan_enable` in the sign-off's shift mode at
both levels (see Release 1.2 below). Its RTL change is laid out by the same
ECO on the routed 1.0 top that adds the slot field of 1.1, with the tile
untouched. The whole run eco_signoff_4, `make signoff` on a clean checkout
of commit 321d61c, gave

    SIGNOFF PASS mma_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS khaki_mma_eco: 31 passed; not applicable: antenna, faults, record

with the frozen table and the ECO's goals passing and every one of the
project's own checks passing at SS and FF inside the make, which exited with
0 (`runs/eco_signoff_4.rst`, with the flat timing of each instance and
adjacent pair in `runs/eco_signoff_4_tables.rst`).

**Releases 1.1 and 1.0 are superseded and no longer handed off**
(`doc/release.rst` says why). Their release runs, release_1_1 on
commit 7faf668 and release_1 on commit c9f33e9, signed them off under the
release bars (`runs/release_1_1.rst`, `runs/release_1.rst`). Their views
stay in `views/1.1/` and `views/` as released, and `make handoff` builds
only the 1.2 top. The views are described in `doc/release.rst`, and their
use by the NPU in `doc/integration.rst`. RTL freeze is at commit 9a72303.

## Release 1.2

The two mends are specified in the Khaki-MMA interface (Resets) and the
Khaki-MMA design specification (Release 1.2: refusals and scan enable), and
listed as E11 and E12 in the design review.

* `ring_error` in the configuration block has no reset, as `ring_rdata` has
  none (`eco/4_rtl.patch`), so a refused ring access (a read outside the map,
  a write of `ID` or `STATUS`) stays an error when a core reset begins during
  its answer. The bench's `reset` run sweeps a core reset over every core
  cycle of a refused read and a refused write and requires an error answer
  each time (`eco/5_tb.patch`).
* The shift mode leaves `scan_enable` free, with its 2 ns budget against both
  shift clocks and a 10 ns bound from the port, so its paths to every
  scan-enable pin and clock-gate test enable have setup and hold checks at SS
  and FF at both levels. `make signoff` reports them flat in its scan-enable
  check.

The 1.0 RTL, testbench, model and scripts are as they were, so `make` still
builds the 1.0 database, and `eco/` holds the RTL, model and testbench
changes of 1.1 and 1.2 as patches, which `make eco-src` applies to a copy
under `build/eco/src`. `make eco` synthesizes the patched RTL, derives the
logical change against the routed 1.0 top (`flow/eco/derive.py`: 15 new and
4 changed registers, 60 gates), and runs the ECO stage (`flow/eco/eco.tcl`)
on that database, then its final database, GDS and views. The stage also
takes the leaf clock driver of `u_tile_3_1` one size up, which narrows the
widest adjacent-tile spread from 18.9 to 14.2 ps at SS.

![The new registers in the collector](doc/images/khaki_mma_eco_routed.png)

The picture, drawn by `flow/eco/picture.tcl` from the ECO's routed top of
the development build of commit 0294c13, whose DEF equals that of
eco_signoff_4, lights the 15 new flops of 1.1 among the collector's cells.

Figures of the whole run eco_signoff_4 (commit 321d61c); the 1.0 column is
top_signoff_6 and the 1.1 column eco_signoff_1:

| target | limit | 1.0 | 1.1 ECO | 1.2 ECO |
|---|---|---|---|---|
| cells added, as the frozen check counts them | twice the logical change (112 for 1.1, 150 for 1.2) | | 66 | 86 |
| released cells moved | 0 | | 0 (12 removed, all named) | 0 (19 removed, all named: the dead 1.0 read mux and the released next-state logic of `ring_error`) |
| ports, pins, pin order, outline, placement | unchanged | | unchanged | unchanged |
| setup, func, SS / hold, func, FF | 0 ps | +21.3 / +3.1 ps | +21.5 / +3.1 ps | +23.8 / +3.1 ps |
| `scan_enable` in shift mode, flat top, setup SS / hold FF | 0 ps | not timed | not timed | core_clk registers +5,931.1 / +92.8 ps, ring_clk registers +7,184.8 / +123.7 ps |
| `scan_enable` in shift mode, tile, setup SS / hold FF | 0 ps | not timed | not timed | +7,546.6 / +21.5 ps |
| refused ring access under a core reset, sweep of the bench `reset` run | error answer each time | not in the bench | not in the bench | pass |
| clock arrival spread, adjacent tiles, SS / FF | 20 ps | 18.9 / 17.7 ps | 14.2 / 14.1 ps | 14.2 / 14.1 ps |
| coupled glitch at clock and reset pins, SS / FF | 0.24 of the supply | 0.214 / 0.235 | 0.214 / 0.235 | 0.214 / 0.235 |
| insertion delay, SS / FF | 595 ps | 562.7 / 393.2 ps | 558.7 / 390.6 ps | 558.7 / 390.6 ps |
| clock skew over all flops, SS / FF | 100 ps | 78.4 / 72.7 ps | 74.4 / 70.1 ps | 74.4 / 70.1 ps |
| mutants caught, all / control (patched RTL) | 85% / 70% | 90.0% / 90.0% | 90.0% / 90.0% | 90.0% / 90.0% |
| bench on RTL and netlist, coverage of lines / branches | pass, 90% / 90% | pass | pass; 99.4% / 99.0% | pass; 99.4% / 99.0% |
| equivalence of the routed netlist with the patched synthesis and RTL | pass | | pass | pass |
| static IR drop, VDD / VSS | 1.5% | 1.06% / 0.82% | 1.06% / 0.82% | 1.06% / 0.82% |
| power, workload at TT | | 248.6 mW | 248.7 mW | 248.7 mW |

The pins and outline of the 1.2 abstract (`views/1.2/khaki_mma.lef`) are
those of 1.0. `make signoff` builds the tile, the 1.0 top and the ECO, signs
off the tile and the ECO'd top, and runs the project's own checks on the
ECO's layout. `make signoff-1.0` keeps the 1.0 top's own sign-off for its
record.

## Targets and results

This table is release 1.0's, whose layout the ECO starts from; the 1.2 ECO's
own figures are in the table above, and the tile's are unchanged. Figures
come from the whole run top_signoff_6 on commit d7c9ddb, its tile part and
its own checks, unless another run is named. The last column gives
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

`runs/signoff.csv` holds the figures that each level's last whole run
recorded, `khaki_mma` from top_signoff_6 and `mma_tile` and `khaki_mma_eco`
from eco_signoff_4, and `runs/runs.csv` the table of all runs. The whole make of top_signoff_6 took
2 h 50 min and that of release_1 2 h 35 min, the top's sign-off 84 min of
each, and the largest process held 27.0 and 27.1 GB.

## Open items

Release 1.2 is signed off by its whole run; these stay open beside it.

- No release run has been made on 1.2, so its figures have not been
  measured under the release bars against the record, and `make handoff`
  has not been run on it.
- `ID` reads the 1.0 value in 1.1 and 1.2 (review finding E3), so software
  cannot tell the releases apart by the register map.
- The refused-access sweep was run on the 1.1 and 1.2 RTL (`runs/eco_signoff_3.rst`),
  not on the 1.0 RTL, whose lines are the same as 1.1's. No mutant is drawn in the
  changed `ring_error` logic.
- For setup, the sign-off times `scan_enable` in shift mode by its 10 ns
  bound from the port (its 2 ns input delays count in the arrival), which
  leaves out the capturing clock's latency; each clock's own copy keeps its
  hold check.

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

On commit bb96797 it passed in 19 minutes (1,163 s), checking the function of
the release 1.2 top (the patched design) in place of 1.0's, and on commit
ab42f24 (release 1.1) in 17 minutes (1,042 s). One earlier try on ad4223c failed in its tile
function step: the sign-off command read one bench run (`startup`) as giving
no verdict, though its log ends with `BENCH PASS`, and its mutant step stopped
on a missing proof file of its own (FileNotFoundError). The failure did not
come back, and its cause is not known. The test applies the patches of `eco/`,
then runs the sign-off command's lock, design, bench, coverage and mutant
checks on the tile and on the release 1.2 top, synthesis and the flow through
placement of the tile with an equivalence proof of the placed netlist, early
sign-off at both levels, the top through placement, and the project's
floorplan check.

`make tile` and `make top` build the levels stage by stage into `build/`,
and a stage reruns only when the content of its inputs changes. `make eco`
builds release 1.2 from the routed 1.0 top. `make signoff` runs the sign-off
command on the tile and then on the release 1.2 top, and the project's own
checks (`make signoff SIGNOFF_RELEASE=--release` applies the release bars);
`make handoff` builds the GDS, LEF, Liberty, netlist, SPEF and SDC of each
level for chip integration. `make signoff-1.0` signs off the 1.0 top, the
ECO's start, for its record; release 1.0 is not handed off.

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
| `flow/` | layout stages of the tile and the top, and the ECO of releases 1.1 and 1.2 (`flow/eco/`) |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/`, `designs/` | sign-off configuration and design descriptions, the ECO's (`*_eco.*`) beside 1.0's |
| `eco/` | the changes of releases 1.1 and 1.2 to RTL, model and testbench, as patches on 1.0, and the registers that they change |
| `views/` | released LEF and Liberty of the tile and the 1.0 top, and of the 1.1 and 1.2 tops in `views/1.1/` and `views/1.2/` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | records of the runs that decided something |

## Sizing

The first synthesis of the tile at four PE rows gave 26,047 cells, nearest
the planned 26,000, so `ROWS` in `rtl/mma_pkg.sv` stays at 4. Three rows would
keep 27 of the 36 PEs, an estimated 20,000 cells, further from the planned size.
