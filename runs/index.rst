Runs
====

Each row is one run of a flow at SS. Slack is with ideal clocks and placement parasitics until the
clock tree is built. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um²)
   * - 1
     - lane, 4 fields
     - before 544cd55
     - detailed placement
     - +1.0
     - 0
     - not run
     - not run
     - not run
     - 3,372
   * - 2
     - top
     - before 6715182
     - detailed placement
     - -1679.3 (lane_q_0); clk_core -100.9
     - -13,072.8
     - not run
     - not run
     - not run
     - not recorded
   * - 4
     - lane, 3 fields
     - 335340d
     - detailed placement
     - +3.0
     - 0
     - not run
     - not run
     - not run
     - 3,132
   * - 5
     - top
     - 335340d
     - detailed placement
     - +4.1
     - 0
     - not run
     - not run
     - not run
     - 4,418 (own cells)

   * - 6
     - lane, clock trees
     - d6ba37e
     - global route; detailed route stopped in pass 2
     - -10.4 (lane_h, global route)
     - -14.6
     - +2.8 at FF
     - 0
     - 21,085 after pass 1
     - 3,228
   * - 7
     - lane, routing
     - a668d98, 9c73d49
     - detailed route (0 violations), ECO, GDS, first full sign-off run
     - -4.6 (sign-off, after one ECO)
     - -4.6
     - -1.0 (shift, FF)
     - 0
     - 0
     - 3,232
   * - 8
     - top, clock trees
     - b6c4f23
     - global route, no overflow
     - -452.5 (clk_h, after the trees)
     - not recorded
     - -410.9 at GR, 20 ps margin (SRAM enables)
     - 0
     - not run
     - 63,997 (with SRAMs)
   * - 9
     - top, first sign-off run; own checks
     - 36e6582
     - detailed route (0 violations), GDS, full sign-off run
     - -430.9 (clk_h paths, sign-off)
     - -468,452 (flat, func SS)
     - -297.8 (FF)
     - 0
     - 0
     - see run 8
   * - 10
     - lane, two slew ECO rounds; sign-off
     - d57252b and the commit after it
     - ECO rounds 3 and 4 (0 violations), GDS, full sign-off run: PASS
     - +6.0 (sign-off)
     - 0
     - +3.5 (shift, FF)
     - 0
     - 0
     - 3,247
   * - 11
     - top, per-lane reset copies, second clock tree design
     - d57252b, b03077c
     - detailed route (0 violations), GDS, full sign-off run
     - -288.5 (sign-off); -77.5 after global route (SS alone)
     - -31,715 (flat, func SS)
     - -122.8 (FF, sign-off)
     - 0
     - 0 (judged rules)
     - 63,772 (after the trees, with SRAMs)
   * - 12
     - top, run 11 routed, four ECO rounds
     - 6094d04 to 79dffe9; sign-off at 31fd65f
     - round 4's detailed route (0 violations), GDS, full sign-off run
     - -208.9 (sign-off); -127.1 in round 2's session after setup repair (SS alone)
     - -22,121.5 (flat, func SS)
     - -14.0 (FF, sign-off); shift -398.7 (SS)
     - 0
     - 0 (judged rules)
     - 5,516 (own standard cells, sign-off)

   * - 13
     - top, run 12 with ECO rounds 5 and 6 (shift-mode scan clock)
     - 31fd65f; sign-off at 197e146
     - round 6's detailed route (0 violations), GDS, full sign-off run
     - -208.8 (sign-off)
     - -22,111.2 (flat, func SS)
     - -13.5 (FF, sign-off); shift -14.8 (SS)
     - 0
     - 0 (judged rules)
     - 5,548 (own standard cells, sign-off)

   * - 14
     - top, run 13 with ECO rounds 7 to 11 (clock points of the clock generator, lanes' scan bypass)
     - e00a717
     - rounds 7 to 10; round 11's detailed route stopped three times with DRT-0206 (pin swaps that kept their wires, fixed at 6b85b4e), and its sixth route reached 12 violations (M6 shorts) without ending
     - -54.7 (round 10's session, SS alone, changed nets without parasitics)
     - not run
     - -1.8 (FF, round 10's session); shift -48.4 (SS, AXI inputs)
     - 0 (incremental)
     - not run
     - not recorded
   * - 15
     - lane and top, rebuilt from a clean checkout (the build folder of runs 10 to 14 was lost)
     - 6269327
     - lane: signed off (SIGNOFF PASS, 26 checks); top: routed, first ECO round stopped by the lost build folder
     - lane +5.4 (sign-off, extracted)
     - 0
     - lane +3.7 (sign-off)
     - 0
     - lane 0
     - lane 3,247 (sign-off)

   * - 16
     - lane rebuilt with ECO rounds 5 and 6; top with one routing round for all ECO rounds
     - 93e512b (lane), 60e082e (top)
     - lane: signed off (SIGNOFF PASS, 25 checks; before rounds 5 and 6 SIGNOFF FAIL by 0.2 ps of
       setup and two slew pins); top on the four-round lane: GDS and sign-off (SIGNOFF FAIL, 24
       checks passed; setup -306.6 ps, hold -128.9 ps at FF after round 12's full reroute)
     - lane +11.1 (sign-off, extracted); top +11.8 (round 9's session, SS alone, open nets
       without wire parasitics)
     - lane 0
     - lane +4.3 (sign-off); top +10.0 (round 10's session)
     - 0 (lane)
     - lane 0
     - lane 3,247 (sign-off)

   * - 17
     - lane signed off in this checkout; top on the six-round lane, M5 straps every 2.7 um, the
       clock and repair rounds again after the full reroute, shift output pads, a second full
       reroute
     - 4508de1
     - lane: SIGNOFF PASS, 26 checks; top: GDS and sign-off (SIGNOFF FAIL, 24 checks passed;
       failed only on two pending rows whose misses are gone; open slack, clocks, electrical)
     - lane +11.1; top -139.1 (sign-off, extracted)
     - top -11,220 (303 endpoints)
     - lane +4.3; top -81.5 at FF, shift -89.2 at FF
     - 0
     - 0 (both levels)
     - lane 3,247; top 5,760 (sign-off)
   * - 18
     - top: round 21 (hold pads at endpoint pins, slew and hold repair, routed into the kept wires) and round 22 (SLVT swaps) on run 17's round 20
     - 0562da6
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -79.6 (sign-off, extracted)
     - top -3,179 (74 endpoints)
     - top -41.9 at FF, shift -16.9 at FF
     - round 21's incremental global route: not reported
     - 0
     - top 5,850 (sign-off)
   * - 19
     - top: round 21 pads further back along the worst hold path, lists every functional miss at FF, keeps repair off setup-tight endpoints
     - ee76791
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -79.5 (sign-off, extracted)
     - top -3,175 (74 endpoints)
     - top -28.7 at FF, clk_phase -57.8, shift -42.3 at FF
     - round 21's incremental global route: not reported
     - 0
     - top 5,859 (sign-off)
   * - 20
     - top: round 21 pads each miss from its endpoint pin back along its worst path
     - 288ee88
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -79.9 (sign-off, extracted)
     - top -3,175 (73 endpoints)
     - top -42.8 at FF, shift -13.0 at FF; TT and SS pass
     - round 21's incremental global route: not reported
     - 0
     - top 5,856 (sign-off)
   * - 21
     - top: round 22 also swaps the slow drivers of the nets over the slew limit
     - b172f36
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -79.9 (sign-off, extracted)
     - top -3,175 (73 endpoints)
     - top -42.8 at FF, shift -13.0 at FF; TT and SS pass
     - round 21 as run 20
     - 0
     - top 5,856 (sign-off)
   * - 22
     - top: round 22 checks each swap for hold on top of the ones before it, and proposes only what an endpoint needs
     - 51e832f
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -84.2 (sign-off, extracted)
     - top -3,886 (89 endpoints)
     - top -32.4 at FF (2 endpoints), shift -13.0 at FF; TT and SS pass
     - round 21 as run 20
     - 0
     - top 5,856 (sign-off)
   * - 23
     - top: round 21 pads twice; round 22 takes the launch and capture registers too
     - 34689b0
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -76.2 (sign-off, extracted)
     - top -2,944 (71 endpoints)
     - top -9.8 at FF (1 endpoint, an SRAM data pin), shift -13.0 at FF; TT and SS pass
     - round 21's incremental global route: not reported
     - 0
     - top 5,857 (sign-off)
   * - 24
     - top: round 22 ends with a hold pass that moves cells on the remaining misses' paths to RVT
     - 75dcddf
     - top sign-off: SIGNOFF OPEN, 26 checks passed; open slack, clocks, electrical
     - top -76.2 (sign-off, extracted)
     - top -2,944 (71 endpoints)
     - top -0.4 at FF (1 endpoint, an SRAM data pin), shift -13.0 at FF; TT and SS pass
     - round 21 as run 23
     - 0
     - top 5,857 (sign-off)
   * - 25
     - lane: rebuilt from an empty folder (assertion change only, netlist unchanged)
     - 9cc4fdc
     - lane sign-off: SIGNOFF PASS, 26 checks passed
     - lane +11.1 (sign-off, extracted)
     - lane 0
     - lane +4.3
     - lane as run 17
     - 0
     - lane 3,247 (sign-off)
   * - 25
     - top: the published ingest pin order, from an empty folder, on run 25's lane
     - 9cc4fdc
     - top sign-off, not recorded: SIGNOFF FAIL; slack, clocks and record fail, electrical open
     - top -61.5 (sign-off, extracted; 49 endpoints), in_ready output -19.3
     - not reported
     - top -62.5 at FF (40 endpoints), -8.6 at TT; shift -76.0 at FF, -26.7 at TT
     - global route 0; detailed routes 0 violations
     - 0
     - top 6,147 (sign-off)
   * - 26
     - top: round 22 again on run 25's round 21, launch registers left alone
     - ee2918a
     - hand-off views, cut off when the build machine was replaced; no sign-off
     - top -156.7 before round 22's swaps, -61.5 after (round 22's own report)
     - not reported
     - round 22 lists 42 functional misses at FF and 50 in shift mode
     - as run 25
     - 0
     - not measured
   * - 27
     - lane: rebuilt from an empty folder on a new build machine (lane flow as run 25)
     - c53e15b (lane flow of c5dc68c)
     - lane sign-off: SIGNOFF PASS, 26 checks passed
     - lane +11.2 (sign-off, extracted)
     - lane 0
     - lane +3.6
     - lane as run 17
     - 0
     - lane 3,247 (sign-off)
   * - 27
     - top: from an empty folder on run 27's lane; round 21 pads in up to four iterations
     - 7846673 (top flow of c5dc68c)
     - top sign-off at 7846673, recorded: SIGNOFF FAIL; slack and clocks fail, electrical open
     - top -126.4 (sign-off, extracted; 120 endpoints); -126.4 in round 22's own report
     - not reported
     - top -101.7 at FF (53 endpoints), -50.5 at TT, -4.4 at SS (1); shift -117.4 at FF, -65.5 at TT
     - global route 0; detailed routes 0 violations
     - 0
     - top 5,876 (sign-off)

Run 3 is a testbench run (peak throughput); its record is beside this file.
