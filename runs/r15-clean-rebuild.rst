Run 15: rebuild from a clean checkout
=====================================

The build folder that held runs 10 to 14 was lost with the machine that held it, so every level
is built again from a fresh clone at commit 6269327, with an empty ``build/``: ``make -j2 lane
top-synth``, then ``make top``, then the sign-off runs. Threads as pinned in the flows: 4 for the
sessions, 8 for detailed routing and the ECO rounds.

Lane
----

Stage times on this machine (15 cores; the stamps' times)::

  synthesis              11:47 to 11:48
  floorplan, grid        to 11:48
  placement              to 11:51
  clock trees            to 11:52
  global route           to 11:56
  detailed route         to 12:27   (zero violations at the end)
  ECO rounds 1 to 4      to 13:55   (about 21 to 25 minutes each)
  final, GDS, views      to 13:57

``signoff run signoff/mdp_lane.toml --record --out build/signoff/mdp_lane_r15`` on these views:
**SIGNOFF PASS, 26 checks passed** (not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults, record). Excerpts from its report::

  setup/func/SS    +5.379 ps  u_buffer.slot_data[351] to u_extract...u_instrument_field.fill_q/D
  hold/func/FF     +10.073 ps u_buffer.slot_data[151] to u_buffer.slot_data[148]/SI
  hold/shift/FF    +3.742 ps  wr_feed[0] to u_buffer.slot_feed[0]/D
  slew/func/SS     0 pins over; worst _48132_/C2 287.9 ps (at most 320)
  drop/VDD         0.329 %, 2.07 mV at clkload85 (63.774, 68.85)
  drop/VSS         0.276 %, 1.74 mV at clkbuf_3_1__f_clk_core (47.79, 16.2)
  drc deck         ran 258 rules, no marker
  lvs              0 shorts, 0 of 25,091 nets open
  gatesim          all twelve runs pass on the synthesised netlist
  power total      5.381 mW on test=workload, func, SS

Run 10's recorded figures were setup +6.0 ps, hold +3.5 ps, 5.38 mW and 249,205 um of wire; this
rebuild gives +5.4 ps, +3.7 ps, 5.38 mW and 249,231 um. The routes are not identical: the same
scripts at the same thread counts on another machine gave 26 um more wire. The lane's figures in
``runs/signoff.csv`` and the README are now this run's. The picture of the routed lane in the
README is drawn again from this run's GDS.

Top
---

``make top`` started at 14:30 on the lane's new views: floorplan and grid to 14:30, placement to
14:33, clock trees and balancing to 14:37, global route to 14:47, detailed route to 15:27 (17,336
violations after the first pass, then 2,825, 2,088, 122, 7 and 0 in six passes, 41 minutes).

ECO round 1 (``flow/top/eco_clock.tcl``) stopped at 15:58 in the third pass of its detailed
route, on a pin that the router found without an access point::

  [ERROR DRT-1231] Pin u_write_bus.u_bus_stop_6.wr_data\[113\]$_DFF_P_/SI does not have access point

The same script had routed run 12's round 1 clean; this route differs from run 12's (the lane's
wire already differed by 26 um). Rounds 1 and 3 now handle that stop as round 4's script does
(commit cb09af4): the named net's wires are destroyed, it gets new guides and the route starts
again, up to four times; round 1 also computes access points before routing, as round 3 did.
Round 1 was started again at 16:47 on that commit. The rounds after it, the final database, GDS,
the top's ``signoff run`` and the own checks follow, and are added here as they finish.

The build folder of this run was lost with its machine while round 1 was routing, so no later
stage of run 15's top ran. Run 16 (``runs/r16-single-route.rst``) rebuilt both levels and changed
the top's ECO stage to one routing round.
