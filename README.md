# lakeshore-mdp

lakeshore-mdp is the binary market-data feed parser of a low-latency trading NIC. It takes the UDP
payloads of sixteen 10GbE feeds as 16-byte beats, one per 1.25 GHz clock (160 Gb/s), finds up to two
messages per beat by chaining their 2-byte lengths, and writes each message into one of eight hardened
lane partitions. A lane extracts four fields with a template from a table held in eight SRAMs and sends
a 224-bit record to the order-book builder under credits. It is built in ASAP7 with
OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![Top level after placement: eight lanes in one row, template SRAM pairs above them, FIFO SRAMs, framer and write bus in the south band](doc/pictures/top_placed.png)

Top level after detailed placement (run 5). Lanes and SRAMs are dark grey, the framer brown, the FIFO
blue, the crossbar red, the write bus grey, the AXI slave orange and the stores olive; unnamed logic
is light grey.

**Status: not signed off.** Both levels are placed at the real clock with every clock met at SS with
ideal clocks. The lane has its clock trees and a clean global route; its detailed route, the top's
tree, routing, GDS and the full sign-off have not been run yet, so no `signoff run` of either level
has given SIGNOFF PASS. RTL is not frozen.

## Targets and results

Figures are from commit 335340d (the testbench runs of `make bench` and the placement runs 4 and 5)
and d6ba37e (the lane's clock trees, run 6), all recorded in `runs/`. Slack is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
with ideal clocks and placement parasitics.

| target | specification | measured | from |
|---|---|---|---|
| beats per 1,000 clk_core cycles, peak | at least 1,000 | 1,000 | bench, workload |
| messages per 1,000 cycles, peak | at least 2,000 | 2,000 | bench, workload |
| beats per 1,000 cycles, headers of 0 to 15 bytes | at least 1,000 | 1,000 (lowest) | bench, peak |
| last beat to record port | at most 24 cycles | 17 cycles | bench, latency |
| lane placed WNS, clk_core / lane_h / lane_q | 0 or more | +3.0 / +28.3 / +6.2 ps | run 4 |
| top placed WNS, clk_core / clk_h | 0 or more | +4.1 / +109.6 ps | run 5 |
| top placed WNS, lane_h_N / lane_q_N (worst) | 0 or more | +248.1 / +169.1 ps | run 5 |
| lane cells | estimate 25,000; limit 50,000, synthesis may hold 1.5 times | 26,134 synthesised, 24,075 placed | run 4 |
| top's own cells | estimate 15,000; limit 30,000, synthesis may hold 1.5 times | 27,414 synthesised, 33,384 placed | run 5 |
| FIELDS_PER_CYCLE | 3 to 5, nearest 25,000 cells | 3 (4 gave 28,476 cells) | run 1, run 4 |
| lane utilization | 52% | 50.8% | run 4 |
| lane size | about 72 x 100 um, from cell area at 52% | 65.29 x 100 um | run 4 |
| top outline | about 3:1 | 632.45 x 227.07 um (2.79:1) | run 5 |
| channels between lanes | at most 12 um | 12 um | run 5 |
| SLVT share | at most 28% | lane 8.7%, top 4.3% | runs 4, 5 |
| routing layers | lane M2 to M6, top M2 to M7 | lane global route on M2 to M6 with no overflow; detailed route not finished | run 6 |
| ingest, record and AXI port budgets | 320, 1,600, 880 ps | in the constraints, met at placement | run 5 |
| lane clock trees | within 30 ps, at most 300 ps | means 197.5 to 211.8 ps, largest 219.8 ps (placement parasitics) | run 6 |
| skew, insertion delay, crossing match across levels | 100 ps, 595/714 ps, 50 ps | not measured yet (no top tree) | |
| hold at SS and FF | 0 or more | lane +17.6 / +4.3 ps after its tree (placement parasitics); top not run | run 6 |
| static IR drop | 1% lane, 2% top | not run | |
| mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 20 of 20; lane 26 of 30 and 18 of 20 | `make ci` at 25fda1f |
| line and branch coverage | 90% (from RTL freeze) | 99.5% of lines, 99.7% of branches | `signoff run --only coverage` at 3a95b28 |

## Open items

Every miss stands in `signoff/pending`, with its figure. The main open work is the second pass of
both levels: scan-aware clock trees to the insertion budget, hold repair, routing, GDS, the lane's
final views, and a full `signoff run` of both levels in both modes, together with the project's own
scripts for flat timing, insertion and crossing match, divider phase, scan shift, four-state reset,
SLVT share, utilization and channel width.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff run --only lock,design,bench,mutants` on both levels, the lane through global placement with the CI checks and the floorplan check, and `signoff run --early` on the placed lane and the synthesised top |
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make lane` | lane synthesis, floorplan, power grid, placement and its abstract under `build/lane/` |
| `make top` | top synthesis, floorplan, power grid and placement under `build/top/`, on the lane's abstract |
| `make pictures` | the placement pictures from both levels' databases |

Stages rerun only when their inputs' content changes. The flows pin OpenROAD to 4 threads, so
runs repeat exactly.

Tools that the project needs, all installed on the build machine: the sign-off command `signoff`,
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, and KLayout's
Python module (`$PYTHON_EXE`). Only the ASAP7 kit is used, from its installed place.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/macro_models/` holds our own models of the two SRAMs and the divider register cell |
| `model/` | the reference model that the testbench uses |
| `tb/` | the top-level testbench |
| `doc/` | the specification (with floorplan and clocking), the interface, the design review, pictures |
| `flow/` | constraints by mode and the flow scripts of both levels |
| `signoff/` | sign-off configurations, the specification's limits, the pending list |
| `scripts/` | the floorplan check and the picture scripts |
| `runs/` | the table of runs and a record of each run that decided something |
