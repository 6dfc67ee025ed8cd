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

What is not done
----------------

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
the global route and given its type back after, and stops if any net is still open. Its first
route stopped 20 minutes in on DRT-1231 at an unmoved flop's scan enable
(``u_framer.u_counters.feed_drops[206]``), as round 3's first route had, so it now recomputes
pin access too. The second route stopped on the same pin, 20 minutes in, so recomputed access
points do not cure it here. That pin is on the scan enable net, whose wires were not touched by
any round. The next try destroys the wires of each net named by DRT-1231 before the route, as
the router's guides still hold them, or moves the cell that covers the pin. Run 12 therefore
has no fully routed database yet: ``build/top/eco3.odb`` holds the 349 open nets.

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
