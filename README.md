# lakeshore-mdp

lakeshore-mdp is the binary market-data feed parser of a low-latency trading NIC. It takes the UDP
payloads of sixteen 10GbE feeds as 16-byte beats, one per 1.25 GHz clock (160 Gb/s), finds up to two
messages per beat by chaining their 2-byte lengths, and writes each message into one of eight hardened
lane partitions. A lane extracts four fields with a template from a table held in eight SRAMs and sends
a 224-bit record to the order-book builder under credits. It is built in ASAP7 with
OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![The routed top: eight lanes in one row, the template SRAM pairs above them, the FIFO SRAMs at the south-west; M2 red, M3 green, M4 blue, M5 orange, M6 purple, M7 brown](doc/pictures/top_routed.png)

The top level after its ECO rounds and their routing round (run 16), drawn from its GDS with the
lanes' layouts: 681.26 x 227.07 um, 41,991 cells of its own, routed with no violation. The SRAMs are empty cells, since the
kit ships no layout for them.

![The routed lane partition: M2 red, M3 green, M4 blue, M5 orange, M6 purple](doc/pictures/lane_routed.png)

The lane partition after routing and six ECO rounds, drawn from run 16's GDS (commit 93e512b):
65.29 x 100 um, signed off.

**Status: the lane is signed off, the top is not. RTL is frozen.** The lane's full `signoff run`
after two more ECO rounds for slew (run 10) gave SIGNOFF PASS on all 26 checks, with setup +6.0
ps and hold +3.5 ps on sign-off's extraction, and it passed again with the same figures at
commit b00920d. Rebuilt from a clean checkout at commit 6269327 on another machine (run 15), it
passes all 26 checks again with setup +5.4 ps and hold +3.7 ps. Rebuilt once more on a third
machine of the same kind (run 16), the same scripts routed differently and missed by 0.2 ps of
setup and two pins of slew; two more ECO rounds (commit 93e512b) bring it back to SIGNOFF PASS
with setup +11.1 ps and hold +4.3 ps (the lock check did not apply in the checkout that ran it).
The top of run 11 was routed with no violation but missed timing by far
(setup -288.5 ps, hold -122.8 ps at FF), since its clocks came out of routing far from what
the balancing read on placement parasitics. Run 12 takes that routed top through four scripted
ECO rounds on extracted parasitics: clock and data slew, the trees balanced again with setup
repair at SS, hold repair at FF, and the routing of every net left open. Its recorded
`signoff run` at commit 31fd65f (SIGNOFF FAIL, 25 checks passed) passes DRC, LVS, routing,
parasitics, equivalence, crossings, all 24 gate-level runs, grid, power and the rest, and
misses setup at SS by 208.9 ps (175 endpoints), hold at FF by 14.0 ps, shift-mode hold by
398.7 ps, slew on 33 pins, clock port skew and the VSS drop (2.78%); VDD's drop now passes.
Rounds 5 and 6 then match the divided clocks' scan bypass to the core clock in shift mode
(run 13, recorded sign-off at commit 197e146: SIGNOFF OPEN, 25 checks passed, every miss under
a pending row): shift hold comes to -14.8 ps and the scan_out misses are gone, with the
functional figures unchanged.

Run 14 (rounds 7 to 11, commit e00a717) moves the clock pins that caused run 13's worst setup
paths. `step` now launches with the reset copies it feeds, `sync` with the lane dividers and the
core reset synchroniser with the clock generator's early registers, and the crossings left are
padded where they part from the setup-critical paths. Round 7 takes each lane divider's scan
bypass from the divider's own clock branch, so that a lane's three clocks part there in shift
mode. Before routing, the rounds read setup at SS -54.7 ps on 6 endpoints (run 13: -208.8 ps on
172) and hold at FF -1.8 ps on 2. The routing round stopped three times in the detailed router
with DRT-0206. The cause was round 9's pin swaps, which left 36 nets with wires on their old pins;
round 11 now removes such wires before routing (commit 6b85b4e). Two routes that also cleared
every old guide stalled on M6 shorts, and the route that keeps old guides where they still reach
every pin (commit 96e6771) came down from 4,670 violations to 12 in fourteen passes, 12 of them
shorts on M6, and was still running with no database written. Until its GDS and sign-off are
recorded, every sign-off figure below is still run 12's or 13's (record:
`runs/r14-top-clock-points.rst`).
Run 14's build folder was lost with its machine before round 11 ended, so run 15 rebuilt both
levels from a clean checkout at commit 6269327: the lane signed off again (SIGNOFF PASS, setup
+5.4 ps, hold +3.7 ps), and the top was routed clean but still in its first ECO round's detailed
route when that build folder was lost too (record: `runs/r15-clean-rebuild.rst`). Five detailed
routes of the whole top among its eleven ECO rounds, each of 30 to 140 minutes, kept the top
from reaching its sign-off in one session. Run 16 (record: `runs/r16-single-route.rst`) routes
once: every round leaves the nets it changes open, and the last round, 12, routes them all.
Rounds 1 to 11 then took 11 minutes in all. The new round 11 pads shift-mode hold misses from
the functional inputs wherever functional setup allows (tried alone on the routed top: 140
misses of up to -25.6 ps closed with 323 pads).
A review of the moved clock points found that the lanes' new shift clock source needs the test
logic to hold both clocks low for 1.6 ns on either side of each `scan_mode` change, which the
specification and the interface now state.

RTL freeze: the RTL is frozen as of commit 63875fc, its last change, and the freeze is declared
at the commit that carries this line. The lane's die is 65.29 x 100 um and the top's outline
681.26 x 227.07 um. Run 12's misses ask for changes to the layout and the clock network, not
to the RTL. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs in `runs/` and name their run. The lane's sign-off figures are from its
`signoff run` of run 16 at commit 93e512b, with six ECO rounds, and are in `runs/signoff.csv`
(record: `runs/r16-single-route.rst`). Rows that name run 16 for the top come from its recorded
`signoff run` at commit 4d10e6b (the top built at commit 60e082e with `LANE_ECO_ROUNDS="1 2 3
4"`, on the lane before its rounds 5 and 6), whose figures are the top's rows in
`runs/signoff.csv`, and from `make checks` on the same views (record:
`runs/r16-single-route.rst`). Run 16's top routed its ECO rounds' changes by routing the whole
top again, which undid the clock balancing, so its timing is worse than run 13's; run 12's and
13's rows come from their recorded runs at commits 31fd65f and 197e146 (record:
`runs/r12-top-eco.rst`). Slack is at SS (0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, on extracted parasitics where the row says so.

| target | specification | measured | from |
|---|---|---|---|
| beats per 1,000 clk_core cycles, peak | at least 1,000 | 1,000 | bench, workload |
| messages per 1,000 cycles, peak | at least 2,000 | 2,000 | bench, workload |
| beats per 1,000 cycles, headers of 0 to 15 bytes | at least 1,000 | 1,000 (lowest) | bench, peak |
| last beat to record port | at most 24 cycles | 17 cycles | bench, latency |
| lane setup, extracted, both modes | 0 or more | +11.1 ps (run 15: +5.4 ps; run 16 before rounds 5 and 6: -0.2 ps) | lane sign-off, run 16 |
| lane hold, extracted, SS and FF, both modes | 0 or more | +4.3 ps (run 15: +3.7 ps) | lane sign-off, run 16 |
| lane slew | at most 320 ps | within the limit (run 16 before rounds 5 and 6: 2 pins at 325 ps) | lane sign-off, run 16 |
| lane routing, DRC, LVS, IR drop, gate-level runs | clean, drop 1% | all pass | lane sign-off, run 16 |
| lane power on the workload | | 5.38 mW | lane sign-off, run 16 |
| top setup, extracted | 0 or more | -306.6 ps (458 endpoints, the write bus after round 12's reroute); run 13: -208.8 ps (171 endpoints) | top sign-off, runs 16 and 13 |
| top hold, extracted | 0 or more | -128.9 ps at FF, shift mode -141.8 ps at FF; run 13: -13.5 ps at FF, shift -14.8 ps at SS | top sign-off, runs 16 and 13 |
| top setup after global route, SS alone, placement parasitics | 0 or more | -77.5 ps on 10 endpoints (step register to the outer lanes' reset copies) | run 11 |
| top hold after global route, FF alone, placement parasitics | 0 or more | met | run 11 |
| top DRC, routing, LVS, grid, equivalence, crossings, gate-level runs | clean | all pass (24 of 24 gate-level runs) | top sign-off, run 16 |
| top IR drop, static | at most 2% | VDD passes, VSS 2.75% | top sign-off, run 16 |
| top power on the workload | | 154.5 mW | top sign-off, run 16 |
| flat timing across both levels | 0 or more | func: setup -306.6 ps (SS, 4,382 endpoints), hold -128.9 ps (FF); shift: hold -78.0 ps (SS), -141.8 ps (FF); run 13: setup -208.8 ps, shift hold -94.9 and -61.6 ps | `make checks`, runs 16 and 13 |
| lane cells | estimate 25,000; limit 50,000, synthesis may hold 1.5 times | 26,134 synthesised (25,527 as sign-off counts), 25,001 routed | runs 4, 7 |
| top's own cells | estimate 15,000; limit 30,000, synthesis may hold 1.5 times | 27,426 synthesised, 41,991 routed | `make checks`, run 16 |
| FIELDS_PER_CYCLE | 3 to 5, nearest 25,000 cells | 3 (4 gave 28,476 cells) | runs 1, 4 |
| lane utilization | 52% | 53% routed (50.8% placed) | runs 4, 7 |
| lane size | about 72 x 100 um, from cell area at 52% | 65.29 x 100 um | run 4 |
| top outline | about 3:1 | 681.26 x 227.07 um (3.00:1) | run 8 |
| channels between lanes | at most 12 um | 11.994 um, all seven | `make checks`, run 12 |
| SLVT share | at most 28% | lane 9.0%, top 7.9% | runs 7, 12 |
| routing layers | lane M2 to M6, top M2 to M7 | both routed within them, no violation | runs 7, 8 |
| lane clock trees | within 30 ps, at most 300 ps | means 197.5 to 211.8 ps, largest 219.8 ps | run 6 |
| clocks at each lane's pins | about 280 ps, within 10 ps | 526 to 529 ps (clk_core), the three within 10.1 to 13.0 ps, balancing stage | run 11 |
| insertion at lane flops | 595 ps (clk_core), 714 ps (divided) | clk_core 745 to 755 ps (run 12: 849 to 860) | `make checks`, run 16 |
| skew per clock | at most 100 ps | clk_core 813.7 ps (the clock generator's early registers among them), clk_h 146.5 ps, lane_q about 178 ps, lane_h 14.8 ps | `make checks`, run 16 |
| launch and capture match at lane crossings | at most 50 ps | clk_core and clk_h at the top +312.8 ps; clk_core to lane_h and lane_q about +135 ps (run 12: top to lane within 33 ps, clk_core and clk_h 144.0 ps) | `make checks`, run 16 |
| mutants caught | 85% of 30, 70% of 20 control | top 27 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 (the function checks of both levels after the field-layout sweep in the bench's `short` run) | `make ci` |
| line and branch coverage | 90% | top 100% of 791 lines and 298 branches; lane passes | `make ci` |
| scan chains | through every flop but dividers and synchronisers | lane 646 to 647 flops a chain, top chains 32 to 35 of 1,250; all 40 shift through the final netlists | `make simchecks`, run 11 |
| divider phase, four-state reset | in phase after rst_n and scan shift; no unknown control output | pass on the RTL and the final netlists | `make simchecks`, run 11 |
| clocks low 1.6 ns around each `scan_mode` change | every bypass mux switches between low inputs, and every register behind `scan_mode` meets setup and hold | at least 721.6 ps to spare at SS and 949.7 ps at FF on run 13's views, which predate the lanes' new scan source | `make checks`, run 13 |

## Open items

Every miss stands in `signoff/pending`, with its figure. What is left:

- The top's routing round (round 12): routing the open nets of rounds 1 to 11 into the kept
  wires (`eco_route_open.tcl`, runs 14 and 16) stalled twice, at 12 violations in run 14 and at
  about 3,400 in run 16, where 2,086 longer open nets got no guide from the incremental global
  route. From commit 60e082e the round removes every signal wire and routes the whole top again
  from a new global route, as the first route does: in run 16 it reached zero violations in 32
  minutes, and the GDS is written. But the clock rounds had balanced the trees on the first
  route's wires, so after the new route `make checks` reads flat functional setup at -306.6 ps
  (SS, 4,382 endpoints; run 13: -208.8 ps) and the clk_core to clk_h match at the top at
  +312.8 ps, while the insertion at the lane flops came down to 745 to 755 ps (run 12: 849 to
  860). The rounds need a route that keeps the wires they read: the old incremental script with
  a full global route for the open nets' guides was being tried at the end of run 16. The
  simulations (scan shift, four-state reset, divider phase) pass on run 16's netlists. The top's
  recorded sign-off figures stay run 13's until run 16's sign-off run is recorded.
- Setup at SS (-208.8 ps, sign-off, run 13): rounds 7 to 10 of run 14 address it (before
  routing: -54.7 ps on 6 endpoints). What is left are the framer's counter paths, whose capture
  flops sit 74 ps early on the register tree and carry hold pads on shared logic.
- Shift mode: round 7 takes the lane muxes' scan input from the lane's trunk branch, for flat
  timing's -94.9 ps (SS) and -61.6 ps (FF) inside the lanes (run 13), not yet measured after
  routing. At the top, shift hold at the AXI inputs read -48.4 ps at SS after round 10 of run 14
  (run 13: -14.8 ps), since those registers sit on clk_h about 155 ps after the reference
  register that the constraints take for the inputs. Round 11 (from run 16) pads such misses
  where functional setup allows; in run 16 one endpoint was under 10 ps before it, none after,
  on parasitics that still lacked the open nets' wires.
- The divider phase simulation with delays that the review asks for (entering and leaving shift
  1.6 ns from a clk_core edge) is not written.
- The clocks reach the lane flops at 849 to 860 ps against 595 ps (run 12; run 11: 674 to 755).
  Three tree designs have missed it: the register tree needs six levels across the 681 um die,
  and the lanes are matched to it, since both ends of every crossing must come within 50 ps.
  Run 12's repeaters on the routed trunks made the register tree later still, and its balancing
  delayed the lanes to match. The next full top build should set the clock wires' estimate to
  their routed resistance (about 29 ohm/um), so that the trees need no repeater ECO.
- Crossing match: top to lane now within 33 ps, but clk_h to lane_h in lanes 4 to 7 misses by up
  to 121.2 ps, and clk_core against clk_h at the top by 144.0 ps.
- The clk_phase register stays on the clock generator's early branch, so its port skew remains
  (682.8 ps at SS).
- Slew: 33 pins over 320 ps at SS (512 in run 11), worst 459.7 ps.
- VSS drop 2.78% against 2% at a balancing-chain buffer at (292.4, 68.6 um).
- The top's own cells (42,599 routed) are over the 30,000 limit; about a sixth of them are hold
  buffers.
- `make signoff` from a clean checkout: the build folders of runs 10 to 14 and of run 15 were
  lost with their machines. Run 16 rebuilt the lane (which needed ECO rounds 5 and 6 on this
  machine to sign off again, commit 93e512b) and the top through round 11 in one session. The
  top of run 16 is built on the four-round lane (`make top LANE_ECO_ROUNDS="1 2 3 4"`), since
  rounds 5 and 6 were added while the top was under way; a plain `make top` at the current
  commit builds it on the six-round lane.
- The lane's route is not the same on every machine of this kind at the same thread count
  (runs 15 and 16: 249,231 and 249,780 um of wire from the same scripts), so its few picoseconds
  of slack may move again after a rebuild elsewhere.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` on both levels, the lane through global placement with the CI checks and the floorplan check, `signoff run --early` on the placed lane and the synthesised top, and `make selftests` |
| `make bench` | builds the testbench with Verilator and runs all twelve runs |
| `make lane` | the lane from synthesis to routing, ECO, final database, GDS and timing views under `build/lane/` |
| `make top` | the top from synthesis through its trees, routing, ECO rounds, final database and GDS under `build/top/`, on the lane's final views |
| `make top-groute-corners` | the top's slack after global route, with one corner loaded at a time |
| `make top-eco` | the top's ECO rounds on the routed database, each on parasitics extracted from the round before: rounds 1, 2, 3, 5, 7, 8, 9, 10 and 11 change cells and leave their nets open, and round 12 routes them all in one detailed route (runs 12 to 14 had five detailed routes among eleven rounds; their scripts are in the history before commit d33e493) |
| `make signoff` | both levels, then `signoff run` on the lane and on the top, then `make checks` and `make simchecks` |
| `make checks` | the own checks on the final views: flat timing, insertion and crossing match, the `scan_mode` window, SLVT share, utilization, channels and cell counts |
| `make simchecks` | the own simulations: divider phase, scan shift through every chain, four-state reset |
| `make selftests` | each own check on its bad input under `tests/cases/`, where it must fail |
| `make pictures` | the placement pictures from both levels' databases |

Stages rerun only when their inputs' content changes. The flows pin OpenROAD to 4 threads (8 for
the lane's detailed routing and ECO rounds and the top's ECO rounds, 12 for the top's two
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
