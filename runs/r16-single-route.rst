Run 16: the top's ECO rounds with one detailed route
====================================================

The build folder of run 15 was lost with its machine again, with the top in its first ECO round,
so every level is built once more from a clean checkout. Run 15 showed that the top's ECO stage
could not finish in a session: the top was routed clean 3 hours 40 minutes after the start
(lane 2 hours 10 minutes, top synthesis to detailed route 1 hour), and its eleven ECO rounds
held five detailed routes of the whole top, each of 30 to 140 minutes (run 12's round 3 took
139), and the sign-off run takes about 50 minutes.

Changes from run 15 (commits d33e493 and 9dbb68b)
--------------------------------------------------

* Rounds 1 and 3 leave the nets they change without wires, as rounds 7 to 10 already did, and
  the routing rounds 4 and 6 are gone. The round numbers are kept; the rounds run in the order
  1, 2, 3, 5, 7, 8, 9, 10, 11, 12, each on the parasitics extracted from the round before.
* Every round reads the placement estimate for every net and the extracted SPEF over it
  (``flow/top/eco_parasitics.tcl``). A net left without wires is not in the SPEF and keeps its
  estimate. Before, such a net counted its pins' capacitance alone: in a probe on the routed lane
  with one buffer-driven net of ten loads cut open, its loads read a slew of 32 ps on the SPEF
  alone and 119 ps with the estimate, and the routed nets kept the SPEF's values.
* Round 11 (new, ``flow/top/eco_shift_inputs.tcl``) pads the shift-mode hold misses on paths from
  the functional inputs. Every other round runs on the functional constraints, so none repaired
  them (run 14, round 10's session: -48.4 ps at SS on the AXI inputs). A session of its own
  writes the functional setup slack at SS of every cell input in the inputs' fan-out; each miss
  is then padded at the pin of its path nearest the input whose functional setup slack can take
  the pad.
* Round 12 is the former round 11, the routing round, now routing the changes of every round.
* The top's two detailed routes (the first route and round 12) run on 12 threads instead of 8:
  they run alone on the machine's 15 cores.

The lane's scripts at the start were those of run 15.

Lane
----

``make -j2 lane top-synth`` from 17:34 (times from the stage log)::

  synthesis through placement   about 6 minutes
  clock trees, global route     5 minutes
  detailed route                36 minutes
  ECO rounds 1 to 4             22, 25, 23 and 26 minutes
  final, GDS, views             2 minutes, done at 20:00

``signoff run signoff/mdp_lane.toml -j 3 --record --out build/signoff/mdp_lane_r16`` on these
views: **SIGNOFF FAIL**, 24 checks passed, failed slack and electrical::

  setup/func/SS    -0.211 ps  u_buffer.slot_data[16] to u_extract.u_price_field.picked_q[56]/D
                              (lane_h), 173 ps in place2696 (BUFx2_ASAP7_75t_L, 25.6 fF)
  slew/func/SS     2 pins over; _39552_/A1 325.2 ps, _40657_/B2 324.7 ps (at most 320)
  wire             249,780 um (run 15: 249,231 um)

The scripts and thread counts were those of run 15, whose lane passed on a machine of the same
kind; the routes differ between the two machines. Runs repeat exactly at a fixed thread count
on one machine only, so a lane closed by a few picoseconds may miss after a rebuild elsewhere.

Commit 93e512b adds ECO rounds 5 and 6, which repeat rounds 2 (setup, hold and slew repair on
the extracted parasitics) and 4 (the slew round for far loads). They ran in a second checkout
with a copy of the lane's build folder, so that the top, already under way on the four-round
lane, kept its views: round 5 took 18 minutes and round 6 16. ``signoff run signoff/mdp_lane.toml
-j 4 --record --out build/signoff/mdp_lane_r16b`` on the result: **SIGNOFF PASS, 25 checks
passed** (the lock check did not apply there, since that checkout had no locked limits beside
it; in the run above on the same limit files it passed)::

  setup/func/SS    +11.1 ps
  hold             +4.3 ps
  slew, DRC, LVS, IR drop, routing, gate-level runs: pass
  power            5.383 mW on test=workload
  wire             249,795 um

The lane's scan shift simulation (``tests/scan_shift/run.sh``) passes on that netlist: four
chains of 647 flops. ``runs/signoff.csv`` and the lane picture are from this run.

Top
---

``make top`` started at 19:59 on the four-round lane's views (commit 6b2911f for the flow; the
top's scripts through routing are those of run 15 but for the route's thread count). The
stamps' times::

  floorplan, grid, placement    19:59 to 20:02:36
  clock trees, balancing        to 20:06:34
  global route with repair      to 20:17:56
  detailed route, 12 threads    to 20:56:50 (39 minutes; 16,006 violations after the first
                                 pass, then 2,283, 1,743, 74, 27, 27 and 0)

Run 15's route of the same stage on 8 threads took 41 minutes, so the four extra threads gained
little.

ECO rounds 1 to 11
^^^^^^^^^^^^^^^^^^

The first start of round 1 stopped at its first resize with EST-0104 (inconsistent parasitics
state): commit 9dbb68b had put the placement estimate under the SPEF, and the database edits
that followed it (fillers removed) left the estimator with nets that it then refused to update
over the SPEF. Commit 5e89e98 takes the estimate out again. Started again at 21:02, rounds 1 to
11 ran to 21:13:17, 11 minutes in all: each round's extraction took 20 to 30 seconds and its
session 30 to 75 seconds (before, each of rounds 1, 3, 4 and 6 took 30 to 140 minutes with its
detailed route). What each
round did, from its report in ``build/top/reports/``::

  round 1   clock and data slew              428 cells new or resized
  round 2   trees balanced again, setup SS   target 626.9 ps (lane flops at the latest
                                             586.7 ps, register sinks' 95th percentile
                                             626.9 ps); 456 cells, 724 nets left open
  round 3   hold at FF alone                 1,068 cells
  round 5   shift-mode scan bypass chains    132 delay buffers; clk_h: register tree's
                                             sinks 676.2 ps, clk_h's 535.3 ps, delay 134.1 ps
  round 7   lane dividers' scan source       48 delay buffers, round 5's 132 lane ones removed;
                                             each lane's three pins within 8 ps in shift mode
  round 8   step, sync and the reset         27 and 6 hold buffers removed, 110 pads; step
            synchroniser reclocked           from 90.4 to 587.1 ps, sync from 128.9 to 342.4 ps
  round 9   setup at SS                      worst +9.2 ps before, +11.8 ps after (nets left
                                             open count their pins alone)
  round 10  hold at FF, divided clocks       worst -19.0 ps before, +10.0 ps after, 210 cells
            left out
  round 11  shift-mode hold from the         one endpoint under 10 ps (u_ingest.write_valid,
            functional inputs                +7.1 ps), one pad, +18.3 ps after

Before the chain ran, round 11's script was tried alone on the routed database (before round 1,
in a scratch folder): 140 endpoints of ``u_ingest.write_beat`` missed shift-mode hold by up to
25.6 ps, and 323 pads at 140 pins brought every one to 10 ps or more, each within the
functional setup slack of its pin. In the chain, rounds 3 and 10 had padded the same paths for
functional hold first.

Round 12, the routing round
^^^^^^^^^^^^^^^^^^^^^^^^^^^

3,592 nets without wires (610 of them clock nets), six nets whose wires missed a pin after the
rounds' pin swaps, and 9,115 old guides that missed a pin cleared; the script gave M1 to M3
guides to 626 local and 2,086 longer open nets that the incremental global route left without.
The first pass counted 30,932 violations and the second 4,780; in its third pass the router
stopped with DRT-1231 on ``u_write_bus.u_bus_stop_5.wr_data[72]/SI``, an untouched flop's scan
input, about 25 minutes in. The script destroyed that net's wires and routed again from the first pass
(43,095 violations after it). A probe on round 11's database after ``pin_access`` found every one
of the 130,579 signal pins with a preferred access point, that one included, so the stop can't
be foreseen from the stored access points.

The second route then went 43,095, 8,734, 6,014, 4,057, 3,594, 3,469, 3,421, 3,417 and 3,397
violations in passes of one to two minutes after the second, and was stopped at 22:25 in its
tenth pass: it was not converging. The script's M1 to M3 boxes over the pin spans of 2,086
longer nets crowd the lower layers, since the incremental global route of a session that starts
from a routed database guides none of the open nets.

Round 12 is now ``flow/top/eco_reroute.tcl`` (commit 60e082e): every signal and clock wire is
removed, the top is routed globally as in its global-route stage and in detail as in its first
route. It started at 22:27 on round 11's database (``make top LANE_ECO_ROUNDS="1 2 3 4"``, so
that the top stays on the lane it was built on) and ended at 23:00:14, 32 minutes: wires of
41,368 nets removed, global route with no overflow, and the detailed route went 15,082, 2,328,
1,691, 68, 13, 8 and 0 violations. The final database (fill, 23:00:42) and the GDS with the lanes
merged (23:01:40) followed. The final stage counts 41,991 cells of the top's own (run 13:
42,907), 19 macros, 16,474 taps, 278,469 decaps and 31,518 fillers.

From the top's routed database at 20:56 to its GDS took 2 hours 5 minutes, 1 hour 10 of them
lost to the first round 12 (its DRT-1231 stop and the stalled second route) and 6 minutes to
round 1's EST-0104 stop. Without those, the rounds and the one route take about 45 minutes.

Own checks and simulations on run 16's top
------------------------------------------

``make checks LANE_ECO_ROUNDS="1 2 3 4"`` and ``make simchecks`` on the final views, 23:05 to
23:20, beside the sign-off run::

  flat_timing func SS    setup -306.6 ps over 4,382 endpoints (clk_core, the write bus's
                         carried_lane into the bus stops), hold -52.6 ps over 25
  flat_timing func FF    setup -3.2 ps on 1 endpoint, hold -128.9 ps over 492
  flat_timing shift SS   hold -78.0 ps over 55 endpoints
  flat_timing shift FF   hold -141.8 ps over 623 endpoints
  clock insertion        clk_core at lane flops 745 to 755 ps against 595 (run 12: 849 to 860)
  skew                   clk_core 813.7 ps, clk_h 146.5 ps, lane_q about 178 ps, lane_h 14.8 ps
  crossing match         clk_core to clk_h at the top +312.8 ps, clk_h to clk_core -237.7 ps,
                         clk_core to lane_h and lane_q about +135 ps in lane 0 (limit 50)
  physical               the top's own cells 41,991 against the 30,000 limit
  scan_mode window       pass at SS
  simulations            scan shift through every chain of both levels, four-state reset
                         (RTL and gate) and divider phase: pass

Against run 13 (flat func SS setup -208.8 ps on 1,107 endpoints, shift hold -94.9 and -61.6 ps),
the functional setup and the top's crossings are worse. The clock rounds balanced the trees on
the wires of the first route, and round 12 then removed every wire and routed the top again, so
the clock nets' new wires no longer carry the delays that the balancing read. The insertion at
the lane flops came down by about 100 ps all the same. The ECO rounds need an incremental route
that keeps the wires they were read on: an experiment of round 12 with the old script and a full
global route in place of the incremental one (so that every open net gets guides) was started at
23:16 in a scratch folder on round 11's database (6 threads, beside the sign-off run); all 3,592
open nets got guides from it. Its first pass counted 14,612 violations and its second 853
(the route with the script's boxes: 30,932 and 4,780), and in its third pass it stopped on
DRT-1231 at the same pin as before, ``u_write_bus.u_bus_stop_5.wr_data[72]/SI``, at 00:13. The
script destroyed that net's wires and started the route again, which was still running at the
end of this record. The stop comes at the same pin and pass in both scripts, so a next round 12
should destroy that pin's net before its first route, as the script's list of such pins
(``.noaccess`` beside its output) allows.
