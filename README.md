# lakeshore-mdp

lakeshore-mdp is the binary market-data feed parser of a low-latency trading NIC. It takes the UDP
payloads of sixteen 10GbE feeds as 16-byte beats, one per 1.25 GHz clock (160 Gb/s), finds up to two
messages per beat by chaining their 2-byte lengths, and writes each message into one of eight hardened
lane partitions. A lane extracts four fields with a template from a table held in eight SRAMs and sends
a 224-bit record to the order-book builder under credits. It is built in ASAP7 with
OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![The routed top: eight lanes in one row, the template SRAM pairs above them, the FIFO SRAMs at the south-west; M2 red, M3 green, M4 blue, M5 orange, M6 purple, M7 brown](doc/pictures/top_routed.png)

The top level after its ECO rounds, three full routes and the two rounds on the last routed wires
(run 27, flow of commit c5dc68c), drawn from its GDS with the lanes' layouts: 681.26 x 227.07
um, 46,812 cells of its own; sign-off's DRC, LVS and routing checks pass. The SRAMs are empty cells, since the kit ships no layout for
them.

![The routed lane partition: M2 red, M3 green, M4 blue, M5 orange, M6 purple](doc/pictures/lane_routed.png)

The lane partition after routing and six ECO rounds, drawn from run 27's GDS (lane flow of
commit c5dc68c, signed off at commit c53e15b): 65.29 x 100 um.

**Status: the lane is signed off, the top is not. RTL is frozen.**

The lane's latest `signoff run` is run 27's, recorded in `runs/signoff.csv` at commit c53e15b:
SIGNOFF PASS on all 26 checks, setup +11.2 ps and hold +3.6 ps (record:
`runs/r27-empty-folder.rst`). Run 27 rebuilt the lane from an empty folder on a new build
machine; runs 17 and 25 gave +11.1 ps and +4.3 ps from the same scripts.

Run 27 rebuilt both levels from an empty folder with the flow of commit c5dc68c, whose round 21
pads hold in up to four iterations; the commits after it touch neither level's flow (record:
`runs/r27-empty-folder.rst`). Its top's `signoff run --record` at commit 7846673, recorded in
`runs/signoff.csv`, gave SIGNOFF FAIL: slack and clocks fail, electrical is open on its pending
row, and the other 26 checks pass (among them DRC, LVS, routing, equivalence, crossings, IR drop,
mutants and 24 of 24 gate-level runs). Setup at SS misses by
126.4 ps and hold at FF by 101.7 ps (shift mode 117.4 ps), with slew, clock slew at TT and port
skew open. Every miss stands in `signoff/pending` with its figure. The run record traces the
two causes that lead them: the full route of ECO round 20 leaves the clk_h tree 150 ps before
clk_core's at SS, and no later round balances them again; and eight ingest registers hang on a
leaf of the register tree that round 1's slew repeaters feed from the middle of the die, 217 ps
after the input budgets' reference register.

`make top` also writes the top's hand-off views: a LEF abstract, Liberty at SS, TT and FF and an
SDC for each mode whose port budgets are figures counted from the clock edges. It checks that
each hand-off SDC times every port as the project's SDC does (within 0.2 ps, setup at SS and hold
at FF). `make handoff` fails when any hand-off view of either level is missing. The interface's
Port timing section gives each port group's clock point and its latency from the clock pin; its
table comes from run 27's final views (`make port-timing-table`), whose sign-off is recorded.

RTL freeze: the synthesised RTL is frozen as of commit 63875fc. Commit 902f15f changed only
checks outside synthesis (the lane's assertions now hold off through scan shift until
`rst_n`), and both levels' synthesised netlists are byte-identical to those before it. The
lane's die is 65.29 x 100 um and the top's outline 681.26 x 227.07 um. A later RTL change
needs a reason from a report, a review or a failing test. Earlier runs and what each decided
are in `runs/index.rst` and the records it lists.

## Targets and results

Figures come from the runs in `runs/` and name their run. The lane's sign-off figures are from its
recorded `signoff run` of run 27 (commit c53e15b, six ECO rounds); rows that name run 17 are from
that run's sign-off (commit 93e512b). The top's rows that name run 27 come from its recorded
`signoff run` at commit 7846673 and from `make checks` on run 27's views, run at commit b871a9d
after that sign-off (record: `runs/r27-empty-folder.rst`). The top's rows that name run 25 come from its `signoff run` of run 25's
layout (flow of commit ee2918a, not recorded; record: `runs/r25-published-pin-order.rst`), rows
that name run 24 from its recorded `signoff run` at commit 75dcddf; rows that name run 23 from its `signoff run` at commit 34689b0 and from `make checks`
and `make simchecks` on run 23's views (record:
`runs/r22-hold-checked-swaps.rst`); rows that name run 21 from `runs/r18-post-route-rounds.rst`.
Both levels' latest recorded figures are in `runs/signoff.csv`. Rows
that name run 17 or older come from those runs' records (`runs/r17-second-route.rst`,
`runs/r16-single-route.rst`, `runs/r12-top-eco.rst`). Slack is at SS (0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, on extracted parasitics where the row says so.

| target | specification | measured | from |
|---|---|---|---|
| beats per 1,000 clk_core cycles, peak | at least 1,000 | 1,000 | bench, workload |
| messages per 1,000 cycles, peak | at least 2,000 | 2,000 | bench, workload |
| beats per 1,000 cycles, headers of 0 to 15 bytes | at least 1,000 | 1,000 (lowest) | bench, peak |
| last beat to record port | at most 24 cycles | 17 cycles | bench, latency |
| lane setup, extracted, both modes | 0 or more | +11.2 ps (run 17: +11.1 ps; run 15: +5.4 ps; run 16 before rounds 5 and 6: -0.2 ps) | lane sign-off, run 27 |
| lane hold, extracted, SS and FF, both modes | 0 or more | +3.6 ps (run 17: +4.3 ps; run 15: +3.7 ps) | lane sign-off, run 27 |
| lane slew | at most 320 ps | within the limit (run 16 before rounds 5 and 6: 2 pins at 325 ps) | lane sign-off, run 27 |
| lane routing, DRC, LVS, IR drop, gate-level runs | clean, drop 1% | all pass | lane sign-off, run 27 |
| lane power on the workload | | 5.38 mW | lane sign-off, run 27 |
| top setup, extracted | 0 or more | -126.4 ps (120 endpoints, u_reset_align.held into the SRAM stores' clk_h registers); run 25: -61.5 ps (49 endpoints, the framer's slot grant); run 24: -76.2 ps (71 endpoints); run 17: -139.1 ps | top sign-off, runs 27, 25, 24 and 17 |
| top hold, extracted | 0 or more | -101.7 ps at FF (53 endpoints, the ingest inputs first), -50.5 ps at TT, -4.4 ps at SS (1 endpoint), clk_phase output -43.1 ps at FF; shift mode -117.4 ps at FF (115 endpoints), -65.5 ps at TT; run 25: -62.5 ps at FF, shift -76.0 ps; run 24: -0.4 ps at FF, shift -13.0 ps; run 17: -81.5 ps, shift -89.2 ps | top sign-off, runs 27, 25, 24 and 17 |
| top setup after global route, SS alone, placement parasitics | 0 or more | -77.5 ps on 10 endpoints (step register to the outer lanes' reset copies) | run 11 |
| top hold after global route, FF alone, placement parasitics | 0 or more | met | run 11 |
| top DRC, routing, LVS, grid, equivalence, crossings, gate-level runs | clean | all pass (24 of 24 gate-level runs) | top sign-off, run 27 |
| top IR drop, static | at most 2% | 1.77% (VDD), 1.72% (VSS) (run 16: VSS 2.75%) | top sign-off, run 27 |
| top power on the workload | | 157.9 mW (run 24: 157.2 mW) | top sign-off, run 27 |
| top slew | at most 320 ps, clock pins 60 ps | 38 data pins over at SS, worst 400.1 ps, 25 at TT and 24 at FF; clock pins at TT 5 over, worst 68.5 ps (run 25: 20 data pins at SS, 410 ps, clock pins within; run 24: 33 at SS, 426.9 ps, and 3 clock pins at 115.3 ps at TT) | top sign-off, runs 27, 25 and 24 |
| flat timing across both levels | 0 or more | run 27, func: setup -128.3 ps (SS, 3,982 endpoints), hold -148.0 ps (FF, 234 endpoints), -14.3 ps (SS); shift: hold -167.8 ps (FF), -14.4 ps (SS); run 25, func: setup -115.0 ps (SS), hold -75.8 ps (FF); run 23, func: setup -99.7 ps (SS, 1,363 endpoints), hold -12.5 ps (FF, 89 endpoints); shift: hold -11.5 ps (SS), -23.1 ps (FF); run 21: hold -42.8 ps (FF); run 17: setup -139.1 ps, hold -81.5 ps | `make checks`, runs 27, 25, 23, 21 and 17 |
| lane cells | estimate 25,000; limit 50,000, synthesis may hold 1.5 times | 26,134 synthesised (25,527 as sign-off counts), 25,001 routed | runs 4, 7 |
| top's own cells | estimate 15,000; limit 30,000, synthesis may hold 1.5 times | 27,426 synthesised, 46,812 routed (run 23: 46,951) | `make checks`, run 27 |
| FIELDS_PER_CYCLE | 3 to 5, nearest 25,000 cells | 3 (4 gave 28,476 cells) | runs 1, 4 |
| lane utilization | 52% | 53% routed (50.8% placed) | runs 4, 7 |
| lane size | about 72 x 100 um, from cell area at 52% | 65.29 x 100 um | run 4 |
| top outline | about 3:1 | 681.26 x 227.07 um (3.00:1) | run 8 |
| channels between lanes | at most 12 um | 11.994 um, all seven | `make checks`, run 12 |
| SLVT share | at most 28% | lane 9.0%, top 8.8% (round 22's swaps; run 21: 10.3%; run 17: 8.1%) | runs 7, 23 |
| routing layers | lane M2 to M6, top M2 to M7 | both routed within them, no violation | runs 7, 8 |
| lane clock trees | within 30 ps, at most 300 ps | means 197.5 to 211.8 ps, largest 219.8 ps | run 6 |
| clocks at each lane's pins | about 280 ps, within 10 ps | clk_core 903.5 to 1,004.5 ps; the three within 6.8 to 13.4 ps, lanes 2, 3, 4, 6 and 7 over 10 ps | `make checks`, run 27 |
| insertion at lane flops | 595 ps (clk_core), 714 ps (divided) | clk_core 1,056.5 to 1,154.9 ps, lane means (run 23: 935.0 to 982.7; run 16: 745 to 755) | `make checks`, run 27 |
| skew per clock | at most 100 ps | clk_core 1,252.0 ps (the clock generator's early registers among them), clk_h 217.8 ps, lane_q 178.4 to 217.1 ps; lane_h 14.6 ps passes (run 23: clk_core 1,032.4 ps, clk_h 87.1 ps) | `make checks`, run 27 |
| launch and capture match at lane crossings | at most 50 ps | 34 of 66 timed crossings over; clk_core to clk_h at the top +281.5 ps, clk_h to clk_core -236.9 ps; clk_h to lane_h down to -185.6 ps; clk_core to lane 5's clocks up to +156.0 ps (run 23: clk_core and clk_h +164.3 ps; run 16: +312.8 ps) | `make checks`, run 27 |
| mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 (the function checks of both levels after the field-layout sweep in the bench's `short` run) | `make ci` |
| line and branch coverage | 90% | top 100% of 791 lines and 298 branches; lane passes | `make ci` |
| scan chains | through every flop but dividers and synchronisers | lane 646 to 647 flops a chain, top chains 32 to 35 of 1,250; all 40 shift through the final netlists | `make simchecks`, run 23 |
| divider phase, four-state reset | in phase after rst_n and scan shift; no unknown control output | pass on the RTL and the final netlists; with the routed top's delays at SS and FF and the clocks low 1.6 ns around each `scan_mode` change, all nine dividers in phase (lane clocks 0.734 to 0.792 ns after the clk_core pin at SS) | `make simchecks`, run 23 |
| clocks low 1.6 ns around each `scan_mode` change | every bypass mux switches between low inputs, and every register behind `scan_mode` meets setup and hold | at least 566.5 ps to spare at SS and 994.8 ps at FF (run 27); the timed divider simulation passes at both corners (run 23) | `make checks`, run 27; `make simchecks`, run 23 |

## Open items

Every miss stands in `signoff/pending`, with its figure. What is left after run 27 (its top's
recorded sign-off at commit 7846673, SIGNOFF FAIL):

- The clock trees after the last full route. ECO rounds 2 and 14 balance the trees ahead of the
  full routes of rounds 12 and 20, which route the trees' nets and the new delay chains anew. In
  run 27, round 14 brought the clk_core and clk_h register means within 4 ps at SS, and after
  round 20 they stood 150 ps apart at SS and 187 ps at FF. Rounds 21 and 22 do not balance again.
  This leads the setup misses at SS (-126.4 ps, clk_core launch into the SRAM stores' clk_h
  registers) and the crossing match.
- The ingest registers. Eight of the 139 `u_ingest.write_beat` registers hang on leaf 397 of the
  register tree, which round 1's slew repeaters feed from the middle of the die. They are
  clocked 217 ps after the input budgets' reference register at SS and 206 ps at FF, and their
  inputs lead the hold misses at FF (-101.7 ps on 53 endpoints) and in shift mode (-117.4 ps on
  115). The balancing only adds delay, and its target, the register sinks' 95th percentile,
  lies below that leaf.
  The next change to the flow is a round after round 20 that moves such leaves to nearer
  branches, balances the trees on round 20's wires and routes its changes into them. It is not
  in the flow yet: a scratch session of it, stopped before its route, on run 27's round 20
  database is in the run record.
- clk_phase misses output hold by 43.1 ps at FF (29.9 ps in shift mode), with no cell on its
  path that has setup to spare. Hold at SS misses by 4.4 ps on one endpoint, the lane 2 reset.
- Slew: 38 data pins over 320 ps at SS (worst 400.1 ps), on the write bus's long nets, and 25 at
  TT and 24 at FF; clock pin slew at TT: 5 pins over 60 ps, worst 68.5 ps.
- Port skew at SS: clk_core 973.5 ps and scan_clk 961.0 ps, set by the clock generator's own
  registers (u_reset_clock, u_clock_gen.phase_zero), which are clocked early on the generator's
  branch; clk_h 122.0 ps against 80 ps, one AXI register.
- Insertion at the lane flops: lane means 1,056.5 to 1,154.9 ps against 595 ps (run 27). Three
  tree designs have missed it, since the register tree needs six levels across the 681 um die and
  the lanes are matched to it. Crossing match (run 27): clk_core against clk_h at the top +281.5
  ps, clk_h to lane_h down to -185.6 ps, clk_core to lane 5's clocks up to +156.0 ps.
- The top's own cells: 46,812 in run 27's final database, against the 30,000 limit.
- `make checks` ran on run 27's layout after its sign-off: flat timing misses setup by 128.3 ps
  at SS and hold by 148.0 ps at FF (167.8 ps in shift mode); the `scan_mode` window passes at SS
  and FF. `make simchecks` has not run on it; its rows name run 23.
- The lane's route is not the same on every machine of this kind at the same thread count
  (runs 15 and 16: 249,231 and 249,780 um of wire from the same scripts), so its few picoseconds
  of slack may move again after a rebuild elsewhere.
- On this build machine the top took about 9 h 30 min from its floorplan to its hand-off views
  in run 27 (the first detailed route 1 h 22 min, the full routes of rounds 12 and 20 about 2 h
  each, round 21's route 1 h 15 min), more than one session.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane through global placement with the CI checks and the floorplan check, the top's floorplan on the placed lane's abstract with its south-edge pins checked against the interface's published order, `signoff run --early` on the placed lane and the synthesised top, and `make selftests` |
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make lane` | the lane from synthesis to routing, ECO, final database, GDS and timing views under `build/lane/` |
| `make top` | the top from synthesis through its trees, routing, ECO rounds, final database, GDS and hand-off views (LEF, Liberty at each corner, an SDC for each mode with its budgets as figures) under `build/top/`, on the lane's final views |
| `make handoff` | both levels, then a check that every hand-off view is there: GDS, LEF, Liberty, netlist, SPEF, SDC and the pin order |
| `make port-timing-table PORT_TIMING_RUN="run N"` | the interface's port timing table (`doc/port_timing.rst`) from the top's hand-off latency files |
| `make top-groute-corners` | the top's slack after global route, with one corner loaded at a time |
| `make top-eco` | the top's ECO rounds on the routed database, each on parasitics extracted from the round before: rounds 1, 2, 3, 5, 7, 8, 9, 10 and 11 change cells and leave their nets open, round 12 routes the whole top again, rounds 13 to 18 repeat rounds 1, 2, 3, 9, 10 and 11 on its wires, round 19 pads shift-mode output hold, round 20 routes the whole top once more, round 21 pads hold in up to four list-and-pad iterations and repairs slew on round 20's wires and routes its changes into the kept wires, and round 22 swaps cells on the setup misses' paths to SLVT, each swap checked for hold in sessions of its own (runs 12 to 14 had five detailed routes among eleven rounds; their scripts are in the history before commit d33e493) |
| `make signoff` | both levels, then `signoff run` on the lane and on the top, then `make checks`, `make simchecks` and the timed divider check's self-test, which needs the routed top |
| `make checks` | the own checks on the final views: flat timing, insertion and crossing match, the `scan_mode` window, SLVT share, utilization, channels and cell counts |
| `make simchecks` | the own simulations: divider phase (zero-delay, and with the routed top's delays at SS and FF), scan shift through every chain, four-state reset |
| `make selftests` | each own check on its bad input under `tests/cases/`, where it must fail |
| `make pictures` | the placement pictures from both levels' databases |

Stages rerun only when their inputs' content changes. The flows pin OpenROAD to 4 threads (8 for
the lane's detailed routing and ECO rounds and the top's ECO rounds, 12 for the top's
detailed routes), so runs repeat exactly on one machine. On another machine of the same kind the
same scripts routed the lane differently (runs 15 and 16), so a figure closed by a few
picoseconds may move after a rebuild elsewhere.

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
