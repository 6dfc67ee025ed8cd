# lakeshore-mdp

lakeshore-mdp is the binary market-data feed parser of a low-latency trading NIC. It takes the UDP
payloads of sixteen 10GbE feeds as 16-byte beats, one per 1.25 GHz clock (160 Gb/s), finds up to two
messages per beat by chaining their 2-byte lengths, and writes each message into one of eight hardened
lane partitions. A lane extracts four fields with a template from a table held in eight SRAMs and sends
a 224-bit record to the order-book builder under credits. It is built in ASAP7 with
OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![The routed top: eight lanes in one row, the template SRAM pairs above them, the FIFO SRAMs at the south-west; M2 red, M3 green, M4 blue, M5 orange, M6 purple, M7 brown](doc/pictures/top_routed.png)

The top level after routing (run 11), drawn from its GDS with the lanes' layouts: 681.26 x
227.07 um, 39,480 cells of its own, no routing violation. The SRAMs are empty cells, since the
kit ships no layout for them.

![The routed lane partition: M2 red, M3 green, M4 blue, M5 orange, M6 purple](doc/pictures/lane_routed.png)

The lane partition after routing and four ECO rounds (run 10): 65.29 x 100 um, signed off.

**Status: the lane is signed off, the top is not.** The lane's full `signoff run` after two more
ECO rounds for slew (run 10) gave SIGNOFF PASS on all 26 checks, with setup +6.0 ps and hold
+3.5 ps on sign-off's extraction, and it passed again with the same figures at commit b00920d,
after the lane's assertions were changed to wait for their reset. The top was rebuilt (run 11)
with a datapath reset register per lane, a grid that feeds the rows under the SRAM pairs, the
lane's final views and a second design of its clock trees, and routed with no violation. Its
recorded `signoff run` at commit b03077c passes 20 checks (DRC, routing, equivalence,
crossings, power among them), and grid, LVS, the lane LEF check and levels pass too, where run 9
failed them. It misses timing (setup -288.5 ps, hold -122.8 ps at FF), slew, clock port skew and
slew, IR drop (VDD 2.08%, VSS 3.53%) and 12 of 24 gate-level runs. The routed clocks came out
far from what the balancing read before routing, which is the main cause. Run 12 takes run
11's routed top through three ECO rounds on extracted parasitics (clock and data slew, the trees
balanced again with setup repair at SS, hold repair at FF). Round 3's route left 349 short clock
nets of the delay chains open, which a sign-off run found at once. A fourth round that routes
them stopped twice on a scan enable pin without an access point (DRT-1231), so run 12 has no
fully routed database yet and the top's figures below are still run 11's. That stopped run
passed all 24 gate-level runs with the lane's new assertions. RTL is not frozen.

## Targets and results

Figures come from the runs in `runs/` and name their run. The lane's sign-off figures are from its
full `signoff run` of run 10, on the layout of run 7 after four ECO rounds, and are in
`runs/signoff.csv`. Slack is
at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty, on extracted parasitics where
the row says so.

| target | specification | measured | from |
|---|---|---|---|
| beats per 1,000 clk_core cycles, peak | at least 1,000 | 1,000 | bench, workload |
| messages per 1,000 cycles, peak | at least 2,000 | 2,000 | bench, workload |
| beats per 1,000 cycles, headers of 0 to 15 bytes | at least 1,000 | 1,000 (lowest) | bench, peak |
| last beat to record port | at most 24 cycles | 17 cycles | bench, latency |
| lane setup, extracted, both modes | 0 or more | +6.0 ps | lane sign-off, run 10 |
| lane hold, extracted, SS and FF, both modes | 0 or more | +3.5 ps | lane sign-off, run 10 |
| lane slew | at most 320 ps | worst 287.8 ps | lane sign-off, run 10 |
| lane routing, DRC, LVS, IR drop, gate-level runs | clean, drop 1% | all pass | lane sign-off, run 10 |
| lane power on the workload | | 5.38 mW | lane sign-off, run 10 |
| top setup, extracted | 0 or more | -288.5 ps (669 endpoints, the write bus's lane-select fan-out) | top sign-off, run 11 |
| top hold, extracted | 0 or more | -122.8 ps at FF (clock generator to dividers, top to lane write ports) | top sign-off, run 11 |
| top setup after global route, SS alone, placement parasitics | 0 or more | -77.5 ps on 10 endpoints (step register to the outer lanes' reset copies) | run 11 |
| top hold after global route, FF alone, placement parasitics | 0 or more | met | run 11 |
| top DRC, routing, LVS, grid, equivalence | clean | all pass | top sign-off, run 11 |
| top IR drop, static | at most 2% | VDD 2.08%, VSS 3.53% | top sign-off, run 11 |
| top power on the workload | | 153.8 mW | top sign-off, run 11 |
| flat timing across both levels, func | 0 or more | setup -288.4 ps (SS, 952 endpoints), hold -122.8 ps (FF) | `make checks`, run 11 |
| lane cells | estimate 25,000; limit 50,000, synthesis may hold 1.5 times | 26,134 synthesised (25,527 as sign-off counts), 25,001 routed | runs 4, 7 |
| top's own cells | estimate 15,000; limit 30,000, synthesis may hold 1.5 times | 27,445 synthesised, 39,480 routed (4,839 hold buffers) | `make checks`, run 11 |
| FIELDS_PER_CYCLE | 3 to 5, nearest 25,000 cells | 3 (4 gave 28,476 cells) | runs 1, 4 |
| lane utilization | 52% | 53% routed (50.8% placed) | runs 4, 7 |
| lane size | about 72 x 100 um, from cell area at 52% | 65.29 x 100 um | run 4 |
| top outline | about 3:1 | 681.26 x 227.07 um (3.00:1) | run 8 |
| channels between lanes | at most 12 um | 11.994 um, all seven | `make checks`, run 11 |
| SLVT share | at most 28% | lane 9.0%, top 4.9% | runs 7, 8 |
| routing layers | lane M2 to M6, top M2 to M7 | both routed within them, no violation | runs 7, 8 |
| lane clock trees | within 30 ps, at most 300 ps | means 197.5 to 211.8 ps, largest 219.8 ps | run 6 |
| clocks at each lane's pins | about 280 ps, within 10 ps | 526 to 529 ps (clk_core), the three within 10.1 to 13.0 ps, balancing stage | run 11 |
| insertion at lane flops | 595 ps (clk_core), 714 ps (divided) | clk_core 674 to 755 ps; divided 659 to 752 ps, over in lanes 0, 2 and 3 | `make checks`, run 11 |
| skew per clock | at most 100 ps | clk_core 660 ps (the clock generator's early registers among them), clk_h 56 ps, lane_q 180 ps, lane_h 15 ps | `make checks`, run 11 |
| launch and capture match at lane crossings | at most 50 ps | lane_h to lane_q within 28 ps; top to lane up to 215 ps | `make checks`, run 11 |
| mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 20 of 20; lane 26 of 30 and 18 of 20 | `make ci` |
| line and branch coverage | 90% | top 100% of 791 lines and 298 branches; lane passes | `make ci` |
| scan chains | through every flop but dividers and synchronisers | lane 646 to 647 flops a chain, top chains 32 to 35 of 1,250; all 40 shift through the final netlists | `make simchecks`, run 11 |
| divider phase, four-state reset | in phase after rst_n and scan shift; no unknown control output | pass on the RTL and the final netlists | `make simchecks`, run 11 |

## Open items

Every miss stands in `signoff/pending`, with its figure. What is left:

- Run 11's routed top misses timing on extracted parasitics (setup -288.5 ps at SS on the write
  bus's lane-select fan-out, hold -122.8 ps at FF), because its clocks came out of routing far
  from what the balancing read on placement parasitics: the register tree's leaves spread from 443
  to 745 ps at SS, and 65 clock nets had loads over 60 ps of slew. Run 12's ECO rounds mend the
  clock nets, balance the trees on extracted parasitics and repair setup and hold (in round 2's
  session setup was -127.1 ps on 7 endpoints after repair; hold met in round 3's; flat timing at
  SS with the chain nets open read setup -210.8 ps, the clock generator's step register into the
  lanes' reset copies). Round 4's route, its sign-off and the own checks are still to come; the
  route stops on DRT-1231 at a scan enable pin that no round touched. Slew and the
  IR drop at one register-tree leaf are open with it.
- The clocks reach the lane flops at 674 to 755 ps against 595 ps in run 11. Three tree designs
  have missed it: the register tree needs six levels across the 681 um die, and the lanes are
  matched to it, since both ends of every crossing must come within 50 ps. Run 12's repeaters
  make the register tree later still (about 847 ps at its 95th percentile), and its balancing
  delays the lanes to match.
- The clock generator's registers stay on the early branch, so with the register tree at about
  847 ps the paths into `phase_zero` are run 12's worst setup after repair (-127.1 ps).
- The clk_phase register stays on the clock generator's early branch, so its port skew remains.
- The top's own cells (39,488 after global route) are over the 30,000 limit, about an eighth of
  them hold buffers.
- RTL freeze waits for the recorded sign-off of both levels.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane through global placement with the CI checks and the floorplan check, `signoff run --early` on the placed lane and the synthesised top, and `make selftests` |
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make lane` | the lane from synthesis to routing, ECO, final database, GDS and timing views under `build/lane/` |
| `make top` | the top from synthesis through its trees, routing, ECO rounds, final database and GDS under `build/top/`, on the lane's final views |
| `make top-groute-corners` | the top's slack after global route, with one corner loaded at a time |
| `make top-eco` | the top's three ECO rounds on the routed database, each on parasitics extracted from the round before |
| `make signoff` | both levels, then `signoff run` on the lane and on the top, then `make checks` and `make simchecks` |
| `make checks` | the own checks on the final views: flat timing, insertion and crossing match, SLVT share, utilization, channels and cell counts |
| `make simchecks` | the own simulations: divider phase, scan shift through every chain, four-state reset |
| `make selftests` | each own check on its bad input under `tests/cases/`, where it must fail |
| `make pictures` | the placement pictures from both levels' databases |

Stages rerun only when their inputs' content changes. The flows pin OpenROAD to 4 threads (8 for
detailed routing), so runs repeat exactly.

Tools that the project needs, all installed on the build machine: the sign-off command `signoff`,
OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, and KLayout's Python module (`$PYTHON_EXE`). Only the ASAP7 kit is used, from its
installed place.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file; `rtl/macro_models/` holds our own models of the two SRAMs and the divider register cell |
| `model/` | the reference model that the testbench uses |
| `tb/` | the top-level testbench |
| `tests/` | the own simulation checks, and the bad inputs of every own check in `tests/cases/` |
| `doc/` | the specification (with floorplan and clocking), the interface, the design review, pictures |
| `flow/` | constraints by mode and the flow scripts of both levels |
| `signoff/` | sign-off configurations, the specification's limits, the pending list |
| `scripts/` | the own checks, the floorplan check and the picture scripts |
| `runs/` | the table of runs and a record of each run that decided something |
