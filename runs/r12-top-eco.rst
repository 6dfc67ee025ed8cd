Run 12: ECO rounds on the routed top
====================================

Run 11's routed top (commit b03077c) taken through three scripted ECO rounds on parasitics
extracted from the round before (``make top-eco``, commits 6094d04 and b00920d), then filled,
streamed and signed off. Placement and routing of everything the rounds did not touch are run
11's. 4 threads for the sessions, 8 for detailed routing.

Why an ECO
----------

Run 11's clocks came out of routing far from what the balancing had read on placement
parasitics. Traced on the extracted SPEF at SS, the register tree's leaves spread from 443 to
745 ps, and 65 buffer-driven clock nets had loads over 60 ps of slew, the worst 460 ps at the
input of the lane trunk's ``clock_lane_0123``. Long clock nets were routed at about 29 ohm/um with
their vias (``clock_lane_root_out``: 9.0 kOhm and 62 fF), where the estimate had taken M5. The
worst setup path shows what that did::

  launch  clkbuf_leaf_243 (behind three balancing buffers)   sink at 666.9 ps
  capture clkbuf_leaf_225                                   sink at 464.0 ps (1263.97 - 800)
  data    carried_lane[19] -> bus stop 3, 690 ps of wire and buffers       slack -288.4 ps

Rebuilding the trees from placement would cost the whole top again (about four hours to a routed
database), so the trees are mended where they stand.

Rounds
------

Round 1 (``flow/top/eco_clock.tcl``) mends every buffer-driven clock net whose loads read more than
60 ps at SS. A driver is upsized where that is enough. Otherwise the far loads are grouped within
20 um, each group gets a BUFx24 at its centroid and a BUFx16f repeater every 65 um back to the
driver, kept clear of the macros. repair_design then works on the data nets. It added 165 clock
buffers, upsized 15 drivers (two of them needed nothing more), added 160 data buffers and
resized 33, and its detailed route took seven passes to zero violations::

  pass           0     1     2    3   4   5   6
  violations  7,285   460   308   19   1   1   0

Round 2 (``flow/top/eco_balance.tcl``) balances the trees again, with SS alone loaded. Every
lane's three pins come to its latest pin, each lane is delayed at its branch buffer, and each
register-tree and clk_h-tree buffer gets what its latest sink lacks of the target, less what its
ancestors got. SRAM clock pins get the rest at their own pins. The target is the latest lane's
flops or the register sinks' 95th percentile, whichever is later. Setup is then repaired at SS.

Round 1's buffers made the register tree later: its sinks' 95th percentile went from 716 to
847 ps, while the lanes' flops came earlier (621 to 659 ps, from 674 to 755 ps) once the trunk
had its repeaters. So the lanes were delayed by 182 to 226 ps to meet the registers, and the
insertion at the lane flops is now about 847 ps, further from the specification's 595 ps.

A first try of round 2 loaded SS and FF together and repaired hold in the same session. A
divided clock's latency at FF then takes the SS delay up to its divider, so hold repair put
4,232 buffers on the top's paths into the lanes, and setup was left at -203.8 ps. It was stopped
before routing. Round 2 now repairs setup only (667 cells resized, 11 cloned; -127.1 ps on 7
endpoints left, the clock generator's ``phase_zero`` the worst), and round 3
(``flow/top/eco_hold.tcl``) repairs hold with FF alone loaded (2,296 buffers on 1,105 endpoints,
met with a 10 ps margin in the session) and routes every net that rounds 2 and 3 changed.

.. list-table::
   :header-rows: 1

   * - lane
     - clk_core pin (ps)
     - lane_h pin
     - lane_q pin
     - flops
     - branch delay added
   * - u_lane_0
     - 479.9
     - 466.8
     - 473.9
     - 629.2
     - 222.9
   * - u_lane_1
     - 471.7
     - 459.7
     - 469.0
     - 621.0
     - 226.2
   * - u_lane_2
     - 502.2
     - 487.0
     - 495.7
     - 651.5
     - 195.6
   * - u_lane_3
     - 499.2
     - 488.3
     - 495.4
     - 648.5
     - 197.2
   * - u_lane_4
     - 497.7
     - 486.3
     - 493.7
     - 647.0
     - 199.2
   * - u_lane_5
     - 494.0
     - 482.8
     - 491.1
     - 643.3
     - 202.8
   * - u_lane_6
     - 509.4
     - 497.6
     - 503.3
     - 658.7
     - 181.5
   * - u_lane_7
     - 492.5
     - 480.9
     - 486.0
     - 641.8
     - 204.5

The lane pins above are round 2's readings on round 1's extracted parasitics, before the
balancing; the flops are the pins' latest plus the routed lane's own trees (158, 142 and 148 ps).

Round 3 routing
---------------

The first route of round 3 stopped in its second pass on the scan input of
``u_write_bus.carried_data[304]`` (DRT-1231, no access point) and wrote nothing, 41 minutes in.
The unmoved flops keep the access points of the first route, and a hold buffer placed beside one
can cover them. Round 3 now runs ``pin_access`` on the legalised placement before routing
(commit 2dc6267), and its route was started again.

Both routes of round 3 spend their first pass on the whole die, about 40 minutes. The second
reached zero violations in eight passes, and the whole round took 139 minutes::

  pass           0      1      2     3    4   5   6   7
  violations  18,349  2,805  1,970  139   11   1   1   0

Round 1 had 7,285 after its first pass with 625 nets to route. Round 3 routed the 1,572 nets
that round 2 left without wires and 3,639 around its hold buffers, so an ECO route of that size
costs this top about as much as its first route. The final stage counts 42,599 cells of the
top's own, against 39,480 in run 11.

Open nets and round 4
---------------------

Round 3's route left 349 nets open: the nets inside round 2's delay chains, each between two
abutting buffers and typed CLOCK. Round 2 had left them unrouted for round 3, and round 3's
incremental global route gave them no guide, so the detailed router never saw them and reported
zero violations all the same. The sign-off run on these views was stopped after ten minutes,
when its parasitics check named them::

  fail SS: 349 of 45561 loaded nets have no or partial parasitics (unrouted or open?):
    clock_balance_net_1_26522, clock_balance_net_2_26523, ... and 344 more

Before it was stopped that run had passed the gate-level runs (24 of 24, the lane's assertion
change confirmed, so their pending row is removed), bench, coverage, equivalence, crossings,
grid, power and macros, and read 33 pins over the slew limit at SS (worst 462 ps, against 512
pins in run 11). ``make checks`` had finished flat timing at SS on the same views, with the chain
nets unannotated::

  setup clk_core  -210.8 ps, 997 endpoints   u_clock_gen.step -> u_reset_align_lane_7.held
  setup lane_h_7   -48.2 ps                  bus stop 7 -> the lane's record issue register
  hold  lane_q_1    -2.4 ps                  inside the lane, scan input

Round 4 (``flow/top/eco_route.tcl``) routes every net without wires, typed as a signal net for
the global route and given its type back after, and stops if any net is still open. It took four
tries:

1. The route stopped 20 minutes in on DRT-1231 at an unmoved flop's scan enable
   (``u_framer.u_counters.feed_drops[206]``), as round 3's first route had.
2. With pin access recomputed first (commit 34fd735) it stopped on the same pin. Recomputed access
   points do not cure it here: a probe session found a preferred access point on every
   connected pin of the database after ``pin_access``, that one included.
3. With the wires of that pin's net (``net20555``, the scan enable) destroyed and the net given
   new guides, the route went past it and reached zero violations, but left all 349 chain nets
   open again. Each lies within one or two global-routing cells (0.57 um): the full global route
   gives such a local net one M1 guide, the incremental one none, and the detailed router routes
   no net without a guide.
4. The script now gives each open net without a guide M1 to M3 guides over the cells that hold
   its pins, and keeps a list of the pins named by DRT-1231 beside its output
   (``eco4.noaccess``), whose nets' wires it destroys before the global route; a route that
   stops on DRT-1231 in the session adds the pin, destroys that net's wires and starts again, up
   to four times (commit 79dffe9). The pin from tries 1 and 2 was in the list, and no route
   stopped. The local nets made the first pass end at 1,532 violations; the router's ordinary
   passes levelled off near 100, and its last pass, on guide tiles, took them to zero. The round
   took 9,520 s (2 h 39 min)::

     pass          0    1    2    3   10   20   30   40   50   56   57   58 (guide tiles)
     violations 1532  827  439  205  167  140  132  122  107   99  100    0

The in-session restart on DRT-1231 has not been exercised: in try 4 the list already held the
only pin met. A rebuild from an empty ``build/`` starts without the list, so its first route of
round 4 depends on that restart.

Open from the rounds themselves:

- Round 1's repeaters made the register tree about 130 ps later (95th percentile 716 to 847 ps),
  and round 2 delayed every lane by 182 to 226 ps to match it. The lane flops are therefore at
  about 847 ps against the specification's 595 ps, further off than run 11's 674 to 755 ps.
- The clock generator's registers stay on the early branch at about 100 ps. With the register
  tree at about 847 ps, the paths from it into ``phase_zero`` are the worst setup left in round 2's
  session (-127.1 ps).
- Round 3 checks hold at FF alone. Its 2,296 buffers are not checked against setup at SS until
  the next extraction.
- The balancing leaves the 5% of register sinks beyond the 95th percentile late, by up to the
  spread above it.

Results on the final views
--------------------------

Final views from ``build/top/eco4.odb`` (``make TOP_ECO_ROUNDS="1 2 3 4" top-gds`` at commit
31fd65f, whose flow has rounds 5 and 6 besides), streamed with the lanes' GDS. The top counts
42,599 cells of its own (limit 30,000). ``make checks`` on these views, with both levels'
final netlists and SPEF::

  flat_timing func SS:  setup -208.8 ps, TNS -22,121.5 ps over 1,110 endpoints
                        (u_clock_gen.step -> u_reset_align_lane_7.held)
  flat_timing func FF:  hold -14.0 ps over 312 endpoints (framer counters at the top,
                        scan inputs of lane_h registers inside the lanes, -3.2 ps)
  flat_timing shift SS: hold -608.7 ps over 803 endpoints (inside the lanes, lane_q to clk_core)
  flat_timing shift FF: hold -390.8 ps over 1,331 endpoints
  clock_insertion:      clk_core at lane flops 849.3 to 859.7 ps (means) against 595 ps;
                        lane_h and lane_q 845.7 to 856.8 ps against 714 ps
                        crossings top to lane: all within 33 ps (run 11: up to 215 ps);
                        clk_h to lane_h in lanes 4 to 7: -109.6 to -121.2 ps against 50 ps;
                        clk_core to clk_h at the top +144.0 ps, clk_h to clk_core -94.0 ps
  check_physical top:   SLVT 7.9%, utilization 42.4%, channels 11.994 um, cells 42,599 (FAIL)

The worst setup path is a hold-repair chain: ``step`` is clocked on the clock generator's early
branch (105 ps) and captured by the lane reset copies on the register tree (728 ps after the
edge), so hold repair for FF (run 11's and round 3's) left 33 hold buffers (BUFx2, regular Vt)
on it. At SS those buffers take about 1 ns. The skew they cover is built mostly of SLVT
clock buffers; that it grows less from FF to SS than the regular-Vt chain does is our reading of
the cell mix, not a measurement. An FF probe (FF alone, round 3's extracted parasitics, lane
timing views) read these endpoints' hold at -2.6 to +51.1 ps, so removing buffers alone cannot
give back the 209 ps at SS. The ``sync`` register into the lane dividers has the same shape (21
hold buffers).

Shift mode: every bypass mux passes scan_clk, but the divider muxes take it from the port while
clk_core reaches the lanes through the trunk, so lane_h and lane_q reach a lane 370 to 650 ps
before clk_core. Round 5 (below) answers that.

Sign-off of run 12
------------------

``signoff run signoff/lakeshore_mdp.toml --record`` at commit 31fd65f on these views, 55 minutes
(DRC on 318 of the die's 1,587 windows): SIGNOFF FAIL, 25 checks passed, ir failed, slack, clocks
and electrical open::

  PASS  drc, lvs, routing, parasitics, equiv, crossings, gatesim (24 of 24), grid, power,
        macros, placement, structure, design, bench, coverage, mutants, sdc, constrained,
        exceptions, corners, rtl, size, levels, goals, lock
  FAIL  ir          VSS 2.7759% at clock_balance_234_26755 (292.383, 68.58); VDD passes, so
                    its pending row (run 11's 2.076%) failed as having nothing under it
  OPEN  slack       setup/func/SS  -208.85 ps  step -> u_reset_align_lane_7.held, 175 endpoints
                    hold/func/FF    -13.97 ps  framer counters, 69 endpoints
                    output_hold/func/FF -3.22 ps  clk_phase
                    hold/shift/SS  -398.67 ps  u_lane_3/wr_credit -> framer credit_sample, 55
                    output_hold/shift/SS -350.24 ps  lane scan_out to scan_out ports, 1,273 of 1,877
                    (TT and FF: hold -336.3 and -309.6 ps, output hold -291.6 and -267.3 ps)
  OPEN  electrical  slew 33 pins over at SS (worst 459.7 ps, wire26998/A), 17 at TT, 22 at FF
  OPEN  clocks      port skew clk_core 682.8 ps (SS), scan_clk 666.5 ps (the clk_phase register
                    on the early branch), clk_h 94.0 ps against 80 ps

Against run 11's sign-off: setup -288.5 to -208.9 ps, FF hold -122.8 to -14.0 ps, slew 512 to 33
pins, VDD drop 2.08% to passing and VSS 3.53% to 2.78%; shift hold -266.9 to -398.7 ps is worse,
as the lanes now sit 100 to 175 ps later on the trunk while their divided clocks still come
from the port in shift mode. ``make simchecks`` on the same views: divider phase (RTL and gate
level), scan shift through every chain of the lane and of the top (36 chains, the lanes'
inside them) and the four-state reset (RTL and gate level) pass.

Rounds 5 and 6 (run 13)
-----------------------

Round 5 (``flow/top/eco_shift.tcl``, commit 31fd65f) loads the shift-mode constraints at SS
alone and puts a BUFx4 chain ahead of each bypass mux's scan input (pin A1, unused in
functional mode): a lane divider's until its lane pin comes to the lane's clk_core pin, the
clk_h mux's until the clk_h sinks' mean comes to the register tree's. On round 4's views it
added 308 buffers (``build/top/reports/eco_round5.rpt``)::

  lane      clk_core  lane_h  lane_q   delay_h  delay_q
  u_lane_0     812.3   388.0   376.2     417.4    441.3
  u_lane_3     809.3   163.3   152.2     640.7    666.0
  u_lane_7     808.4   437.1   426.2     364.6    388.8
  clk_h: register tree sinks 944.6 ps, clk_h sinks 743.4 ps, delay 210.1 ps

Round 6 routes the 314 nets left without wires with round 4's script (308 of them local nets
given guides by it). Its first start was killed by the kernel for memory 13 minutes in, while
the sign-off run and ``make checks`` ran beside it. The second reached zero violations in five
passes (210, 152, 152, 3, 0) and took 5,279 s. Final views and GDS from ``build/top/eco6.odb``
with ``make top-gds`` at commit 197e146 (run 13).

Flat timing on run 13's views (``make -f flow/checks.mk checks-flat``)::

                  run 12                              run 13
  func SS setup   -208.8 ps, 1,110 endpoints          -208.8 ps, 1,107 endpoints
  func FF hold     -14.0 ps,   312 endpoints           -13.5 ps,   310 endpoints
  shift SS hold   -608.7 ps,   803 endpoints           -94.9 ps, 2,536 endpoints
  shift FF hold   -390.8 ps, 1,331 endpoints           -61.6 ps, 5,232 endpoints

The worst shift paths are now inside the lanes between lane_q and lane_h registers
(``u_buffer.slot_data`` to ``u_record.entry`` scan inputs), where each chain was sized to the
lane's clk_core pin and not to the other divided clock; more endpoints miss, each by less.

Run 13's sign-off (``signoff run --record`` at commit 197e146, 48 minutes): SIGNOFF OPEN, 25
checks passed (DRC, LVS, routing, parasitics and 24 of 24 gate-level runs among them), and every
miss stands under a pending row (ir, slack, clocks, electrical). Against run 12's::

                          run 12                              run 13
  setup/func/SS           -208.85 ps, 175 endpoints           -208.84 ps, 171 endpoints
  hold/func/FF             -13.97 ps,  69 endpoints            -13.46 ps,  63 endpoints
  output_hold/func/FF       -3.22 ps (clk_phase)                -2.28 ps (clk_phase)
  hold/shift/SS           -398.67 ps,  55 endpoints            -14.79 ps,  26 endpoints
  hold/shift/FF           -309.61 ps, 278 endpoints            -13.46 ps, 109 endpoints
  output_hold/shift/SS    -350.24 ps, 1,273 checks             met
  slew, port skew, VSS drop                                    unchanged

``make checks`` on run 13's views otherwise reads as run 12's: clk_core at the lane flops up to
866.5 ps, and 42,907 top cells (308 more).

Trial: step and sync off the early branch
-----------------------------------------

``flow/top/eco_reclock.tcl`` (not yet in the flow's rounds) clocks the clock generator's ``step``
and ``sync`` registers from the nearest clock net of the registers they feed, and takes out the
hold buffers strung behind their outputs. Tried on round 5's database and parasitics (the merged
nets without parasitics, so the readings leave out their wires), SS alone and then FF alone::

  step: clock_core_driver_out (104.6 ps) -> a register-tree leaf (804.2 ps), 34 hold buffers out
  sync: clock_eco_net_91 (176.0 ps)      -> lane 2's branch (558.4 ps),      23 hold buffers out
  SS setup at the reset copies and divider registers: -208.8 -> +60.6 ps
  FF hold at the same endpoints: +9.2 ps (reset copies), +27.4 ps (dividers)
  FF hold into step -439.7 ps and into sync -188.4 ps, for an FF hold round to pad locally

Setup into ``sync`` reads +211.8 ps at SS, on the path from the clock generator's reset
synchroniser (``u_reset_clock``, clocked at 809 ps) through the same AO21 as the path from
``phase``. A hold pad at ``sync``'s D pin for FF (about 190 ps there, about twice that at SS)
would come out of that slack, so the pad has to go on the branch from ``phase``, or the reset
synchroniser has to move with the clock generator's registers. Into ``step`` setup is +583.5 ps.
