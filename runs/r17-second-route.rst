Run 17: the top on the six-round lane, balanced again on routed wires
=====================================================================

Run 16's top was built on the lane before its ECO rounds 5 and 6, and its sign-off read setup
at -306.6 ps: the clock rounds had balanced the trees before round 12 routed the whole top
again. This run signs the lane off in this checkout, rebuilds the top on it, and repeats the
clock, balancing and repair rounds on the routed wires. All times are from this machine's clock
on 2026-12-23; the stage times are those that the stamps printed.

Changes from run 16
-------------------

* Commit f068f80: the top's M5 straps every 2.7 um in place of 5.4 um. Run 16's VSS drop of
  2.75% lay at a row end in the channel between lanes 2 and 3 (292.4, 68.6 um), whose rail runs
  4.9 um past its last M2-to-M5 via beside BUFx24 clock buffers. A trial in a scratch folder laid
  the grid again on run 16's final database and ran OpenROAD's own static analysis at default
  activity (not sign-off's figures): 1.31% at that point with 5.4 um, 0.44% with 2.7 um. M5 had
  carried 8.9% of the routing demand at global route.
* Commit cf8b6cf: rounds 13 to 18 rerun the scripts of rounds 1, 2, 3, 9, 10 and 11 on round 12's
  extraction. Cells that they add carry the round in their names.
* Commit 7042c45: round 19 (``flow/top/eco_shift_outputs.tcl``) pads shift-mode hold at the
  output ports, at each port's output buffer, as far as the port's functional setup slack at SS
  (read in a session of its own) allows. Tried in a scratch folder on run 16's round 12 database
  with its own extraction, it found 40 ports under 10 ps (worst axi_rdata[21], -90.0 ps) and met
  all of them with 386 pads.
* Commit 4508de1: round 20 routes the whole top again (``eco_reroute.tcl``, as round 12). The
  first round 20 of this run routed only the open nets into round 12's wires after a full global
  route (``eco_route_open.tcl``): 5,023 open nets, 431 of them clock nets, and 46 nets whose wire
  missed a pin. Its passes came down from 12,223 violations to 867, and the third stopped on
  DRT-1231 at u_ingest.write_beat[46]/SE, a net that no round had changed, as run 16's trial had
  stopped at another pin. A retry starts from the first pass, so the round was stopped and the
  script replaced.

Lane
----

The lane's build folder of run 16's second checkout (ECO rounds 1 to 6, commit 93e512b) was
copied into this checkout's build folder; ``make lane`` found every stage up to date.
``signoff run signoff/mdp_lane.toml -j 4 --record --out build/signoff/mdp_lane_r17``:
**SIGNOFF PASS, 26 checks passed**, the lock check among them, with the figures of run 16's
second checkout: setup +11.1 ps, hold +4.3 ps, 249,795 um of wire, 5.383 mW.

Top
---

``make top`` from 01:25, restarted at its global route after the round scripts changed::

  global route                 602 s, overflow 0 (M5 at 9.5% of its resources)
  detailed route               2,123 s to 0 violations
  rounds 1 to 11               about 7 minutes
  round 12 (full reroute)      2,040 s, 0 violations
  rounds 13 to 19              about 11 minutes
  round 20 (full reroute)      2,645 s, 0 violations (its first attempt stopped, see above)
  final database and GDS       106 s, done at about 04:48

What the rounds read in their own sessions (open nets without wire parasitics)::

  round 1    77 clock nets over 60 ps at SS
  round 2    target 651.7 ps (register sinks at the 95th percentile), 353 delay buffers
  round 9    setup -16.1 ps before repair, +11.5 ps after
  round 10   hold -10.0 ps before repair, +10.0 ps after (SS and FF)
  round 11   17 pads, no endpoint left under 10 ps
  round 13   21 clock nets over 60 ps at SS, 163 cells new or resized
  round 14   lane flops latest 784.8 ps, register sinks at the 95th percentile 859.8 ps,
             324 delay buffers, 529 cells new or resized
  round 15   1,807 cells new or resized (hold at FF)
  round 16   setup -271.6 ps before repair, -90.9 ps after
  round 17   hold -23.6 ps before repair, -18.8 ps after (SS and FF)
  round 18   36 pads; 27 endpoints left under 10 ps, worst u_ingest.write_beat[38]/D at
             -23.0 ps, with no functional setup slack left on their paths
  round 19   no output port under 10 ps

Round 12 moved the register sinks from the 651.7 ps that round 2 aimed at to 859.8 ps. Round
2's delay chains were measured with their nets open, without wire parasitics, and took their
wires only in round 12. Round 14 balanced on that, and its own chains were again measured open.

``signoff run signoff/lakeshore_mdp.toml -j 8 --record --out build/signoff/lakeshore_mdp_r17``
at commit 4508de1: **SIGNOFF FAIL**, 24 checks passed; failed ir and levels (each only because
its pending row names a miss that is gone: the rows are removed), open slack, clocks and
electrical. DRC, LVS, routing, equivalence, crossings, grid and 24 of 24 gate-level runs pass::

  setup/func/SS          -139.1 ps, 303 endpoints (run 16: -306.6 ps, 458)
                         u_write_bus.carried_lane[21] to u_write_bus.u_bus_stop_5.wr_data[10]:
                         launched at 960 ps on a late register-tree leaf, about 700 ps of data path
  setup/func/TT and FF   +41.0 ps, +125.3 ps
  hold/func/FF           -81.5 ps, 192 endpoints, u_clock_gen.phase[0] to u_clock_gen.sync/D
                         (run 16: -128.9 ps)
  hold/func/TT, SS       -55.5 ps (56 endpoints), -20.7 ps (3)
  output_hold clk_phase  -85.0 ps at FF, -21.5 ps at TT
  hold/shift/FF          -89.2 ps, 274 endpoints, u_store_0.tpl_slot to entry_key[2][0]/SI
                         (run 16: -141.8 ps)
  output_hold/shift      -50.2 ps at FF (40 ports), -11.8 ps at TT (33); none at SS
  slew/func/SS           94 pins over 320 ps, worst 448.9 ps (run 16: 125, 518.7 ps)
  clock pin slew         115.2 ps at TT against 60 ps on 3 of 5,090 pins
  port skew clk_core     786.5 ps at SS; scan_clk 779.4 ps in shift
  IR drop                VDD 1.77%, VSS 1.71%, both at the FIFO SRAMs (run 16: VSS 2.75%)
  output_setup in_ready  +71.3 ps (run 16: -61.6 ps)
  power                  157.0 mW on the workload
  cells                  45,622 placed

``make checks`` on the same views::

  flat func SS           setup -139.1 ps over 2,881 endpoints, hold -20.7 ps over 6
  flat func FF           hold -81.5 ps over 366 endpoints
  flat shift SS / FF     hold -20.7 ps over 20 / -89.2 ps over 526
  insertion, clk_core    933.8 to 982.3 ps (lane means) against 595 ps (run 16: 745 to 755)
  skew                   clk_core 1,032.5 ps, lane_q 178 to 216 ps, clk_h 87.1 ps, lane_h 14.8 ps
  crossings              within a lane, the three lane clocks within 25.2 ps; clk_core to
                         lane_h and lane_q within 50 ps in lanes 0 to 3, up to +210.7 ps in 4 to 7;
                         clk_h to lane_h -83.2 to -141.9 ps; at the top clk_core to clk_h +164.9 ps
                         (run 16: +312.8 ps)
  scan_mode window       passes, at least 608.7 ps to spare at SS and 964.8 ps at FF
  cells                  45,622 against 30,000; SLVT 8.1%, channels 11.994 um

``make simchecks``: divider phase, four-state reset and the scan shift through all 40 chains
pass.

With the two rows removed (commit 00207ae), ``signoff run --only levels`` and ``--only ir`` on the
same layout, each with its own ``--out``, pass: levels 1 of 1 item, ir 2 of 2. The full run was
not repeated.

What is left
------------

* Every figure above moved between the rounds' sessions and sign-off because the routing round
  gives wires to nets that the rounds measured open: round 16 read setup at -90.9 ps, sign-off
  -139.1 ps; round 19 read no shift output hold miss, sign-off 40 ports at FF. A round after the
  last route, with its changes routed into the kept wires, would close the gap; the two trials of
  such a route (run 16 and this run) each stopped on DRT-1231 at an unchanged pin in their third
  pass.
* The insertion rose by about 200 ps with the second balancing, and the port skew with it.
