Run 14: clock points of the clock generator and the lanes' scan bypass
======================================================================

Run 13's routed top (``build/top/eco6.odb``) taken through five more scripted ECO rounds at commit
e00a717 (``make top-eco``, rounds 7 to 11), then filled, streamed and signed off. Placement and
routing of everything the rounds did not touch are run 13's. 4 threads for the sessions, 8 for
detailed routing.

Causes
------

Run 13's worst setup paths all ran between the clock generator's early branch and the register
tree. phase, phase_zero, the clk_h divider register, ``step`` and ``sync`` sit on the early branch,
about 105 ps after the clk_core pin at SS and 56 ps at FF, since the clk_h divider must lead its
own tree. ``step`` feeds only the nine datapath reset registers (about 834 ps at SS, 566 ps at FF)
and ``sync`` only the lane dividers (about 560 ps and 350 ps). Hold repair at FF strung 34 and 23
regular-Vt buffers behind them. Those buffers take about 11 ps each at FF (rising) and 23 ps
(rising) to 29 ps (falling) at SS, while the trees grow by a factor of 1.5 from FF to SS, so the
padded path took 1.55 ns at SS::

  launch  u_clock_gen.step      clock 104.7 ps
  data    34 x BUFx2 (R), AOI211, four buffers, AO21              1,609 ps
  capture u_reset_align_lane_7.held   clock 1,530.2 ps             slack -208.8 ps

The core reset synchroniser (``u_reset_clock``) sat on the register tree (809 ps) and drives the
early registers, which left its paths 96 ps of the period (-131.7 ps at SS, read on run 13's final
SPEF). ``sync`` into the outer lanes' dividers missed by 84.6 ps the same way.

In shift mode the lane dividers' bypass muxes took ``scan_clk`` from its port through round 5's
chains, while clk_core reached the lanes through the core clock's mux and the trunk. The three
clocks of a lane parted at the ``scan_clk`` input buffer, so the constraints' 5% on-chip variation
counted over about 800 ps on each side. With the means matched within 15 ps, flat timing still
missed shift hold inside the lanes by 94.9 ps at SS (launch on clk_core at 708.7 ps early, capture
on lane_q at 833.7 ps late, in lane 2).

Rounds
------

Round 7 (``flow/top/eco_scan_source.tcl``, shift mode at SS) connects the scan input of each lane
divider's two muxes to the clock net of the divider's own registers, the lane's branch of the
trunk, which carries ``scan_clk`` in shift mode. Six BUFx4 (low Vt) ahead of each pair bring the
lane pins to the clk_core pin. It removed round 5's 304 chain buffers and added 48::

  lane      clk_core   lane_h before  after   lane_q before  after   (late arrivals, ps)
  u_lane_0    813.1        807.6      822.2       820.0      811.7
  u_lane_2    809.7        821.8      820.0       838.0      807.9
  u_lane_4    802.5        825.3      813.9       812.6      802.8

Round 8 (``flow/top/eco_reclock.tcl``, SS and FF loaded) moves four clock pins and pads the
crossings that remain:

.. list-table::
   :header-rows: 1

   * - register
     - clock before (SS)
     - clock after (SS)
     - pads
   * - ``step``
     - early branch, 104.5 ps
     - reset copies' leaf, 803.9 ps
     - 35 BUFx4 (L) at D
   * - ``sync``
     - early branch, 175.9 ps
     - lane 2 divider branch, 558.6 ps
     - 16 BUFx4 (L) at D
   * - ``u_reset_clock``, three stages
     - register tree, 809.0 ps
     - early branch, 102.5 ps
     - 196 BUFx2 (R) on its paths out

The 57 hold buffers behind ``step`` and ``sync`` come out. The synchroniser's paths out are padded
at the input pin nearest to it whose SS setup slack takes the pad (2.3 times the FF hold needed,
plus 30 ps), which keeps the pads off the paths into ``step`` and ``sync``: 43 at the reset delay's
first stage, 31 at the ``clk_phase`` gate, 15 to 24 on each divider's reset input. The round's own
readings, with the nets it changed still without parasitics:

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup before (ps)
     - hold before (ps)
     - setup after (ps)
     - hold after (ps)
   * - clock generator
     - -131.6
     - +30.6
     - +145.1
     - +22.0
   * - reset copies
     - -204.7
     - -4.6
     - +67.1
     - +9.2
   * - lane dividers
     - -83.7
     - +17.7
     - +210.8
     - +10.5

Round 9 (``flow/top/eco_setup.tcl``, SS alone) repairs setup with round 8's pads held: -65.2 to
+10.3 ps, 57 cells. Round 10 (``flow/top/eco_hold_open.tcl``, SS and FF) repairs hold with setup at
SS in view, 318 cells, -30.6 to +10.0 ps. Round 11 routes the 1,107 nets left without wires with
round 4's script.

Tries that did not serve
------------------------

Each was a first run of a round, read and then replaced:

- ``step`` and the synchroniser on a divider branch: ``step``'s D pin needed 21 pads, the path out
  of ``step`` then lacked 194.5 ps of FF hold with 99 ps of SS setup to spend, and the synchroniser
  lacked 202 ps of hold into the reset delay.
- The synchroniser on the divider branch with ``step`` at its loads: the path into ``step`` missed
  setup by 294 ps behind its 35 pads.
- Hold repair at FF alone (round 9, before the setup round existed): 456 buffers, placed where the
  synchroniser's paths leave it, and setup into ``step`` then missed by 956.5 ps at SS.
- Setup repair with SS and FF loaded in round 8: it chased misses that SS alone does not have
  (a divided clock's latency at FF takes SS delays up to its divider), ended at -211.4 ps, and
  sped up the AXI inputs.
- Hold repair with SS and FF loaded and the divided clocks in: 2,557 buffers, ending at -217.5 ps
  on hold that FF alone does not read. Round 10 leaves the paths of divided clocks out; at FF alone
  before it, two of the 75 hold misses were such paths (-1.8 and -0.2 ps, clk_h launches).
- Round 11's first route stopped on DRT-0222 at the repeater that had clocked ``sync`` alone;
  round 8 now removes a clock buffer left driving nothing.

Readings before routing
-----------------------

On round 10's database with round 10's SPEF, one corner loaded at a time (the nets changed in
rounds 7 to 10 have no parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - run 13 final views
     - round 10
   * - setup, func, SS
     - -208.8 ps, 172 endpoints
     - -54.7 ps, 6 endpoints (framer counters)
   * - hold, func, FF
     - -13.5 ps, 63 endpoints
     - -1.8 ps, 2 endpoints (clk_h launches)
   * - hold, shift, SS (top, lanes as views)
     - -14.8 ps (AXI inputs)
     - -48.4 ps (AXI inputs)
   * - hold, shift, FF (top, lanes as views)
     - not read
     - -9.3 ps (AXI inputs)

The framer counter paths have their capture flops 74 ps early on the register tree, and the hold
pads of rounds 3 and 10 on their shared logic leave them short at SS. The AXI inputs' shift hold
counts from the reference register that the constraints pick at the mean ``scan_clk`` arrival
(758.7 ps after round 10, 773.9 ps after round 7), while the AXI registers sit on clk_h at 914 ps.

Routing
-------

Round 11 routes the 1,107 nets that rounds 7 to 10 left without wires (59 of them clock nets,
typed as signal nets for the route), 640 of them on the script's M1 to M3 guides since the
incremental global route gave them none. The first pass, over the whole die, took 32 minutes and
left 3,921 violations; the next three left 855, 527 and 101. The router then stopped in its post
processing with DRT-0206 (checkConnectivity error), which names no net, and wrote nothing. Run 14
therefore has no routed database, no GDS and no sign-off, and run 13 stays the top's recorded
state. The readings above are the rounds' own, before routing.

A look at round 11's input after the stop (``build/top/eco10.odb``, the route script's steps up to
its own guides, run once more in a scratch session) shows what is likely behind it. Of the 640 nets
that the incremental global route left without guides, several are long: three-pin nets of 113 to
132 um that round 8's slew repair made (``net29939`` to ``net29941``), and a 16-pin net of 102 um.
The script gives such a net M1 to M3 guides over its whole box, which it meant for nets inside one
or two global-routing cells. Other open nets carry guides but no wires in round 10's database
(``u_write_bus.u_bus_stop_7.wr_data[77]``, 173 um, seven guides), which the script takes as given
whether or not they still reach the net's pins. Neither has been shown to be the cause.
``flow/top/eco_route_open.tcl`` (round 11 from commit 5ae5803 on) clears the old guides of every
open net before the global route, and gives a net left without guides all routing layers over its
box and one cell round it unless the box lies within two cells each way.

In its first session the new script cleared 7,298 old guides from the 1,107 open nets, and the
incremental global route then gave none of them a guide. So the 467 nets that had guides in the
first route held only old ones, and the incremental global route of a session that starts from a
routed database guides nothing. This session's script gave 364 local nets M1 to M3 and 743 longer
ones every layer. Its passes left 5,744, 2,641 and 1,220 violations, and it stopped with DRT-0206
again. A count of the open nets in round 10's database then showed 24 that end on a top port
(``in_data`` inputs that round 10 padded for hold), whose pin both scripts' guide boxes left out,
since they counted cell pins alone; one more ends on a lane pin, which they do count. None has an
old non-default rule or two pins on one cell. The script's boxes take in the ports from commit
e1cb6aa on. The third route, with them, left exactly 5,744, 2,641 and 1,220 violations and
stopped with DRT-0206 at the same point, so the ports were not the cause, and the cause is still
unknown.

The third route's console output, which the log does not keep, names the net after all:
``_13601_``, with one pin not visited. Its wire in round 10's database still ends on pin C of
``_24187_`` (OA211x2), while the net now enters pin B. Round 9's setup repair swaps commutative
input pins, and the rounds' common ending removes wires only for new and resized cells, so a
swapped pair keeps wires that end on each other's pins. A scan of every routed net for a pin that
its wire does not reach found 36 such nets in round 10's database and none in round 6's. Round 11
now removes those wires before routing and stops if any such net is left after it (commit
6b85b4e). The fourth route, with that fix, passed the point where the others stopped, but with
every layer in the long nets' guides it stalled at 826, 824 and 810 violations in its seventh to
ninth passes, 468 of them shorts on M6 and 115 on M7, where the straps and clock trunks run and
the lanes block M6. It was stopped there. The fifth route gave the long nets M1 to M5 and still had 419 M6 shorts
after its first pass (6,574 violations in all), so M6 was not reached through the script's guides.
A scan of round 10's database found no overlap between wires of different nets, or between wires
and the straps, on M6 or M7, so the router makes those shorts itself. The one setting that had
come down steadily was round 4's, which keeps the old guides. From commit 96e6771 on, round 11
keeps the old guides of an open net where they still reach every pin (2,781 guides on the other
nets are cleared) and gives the 807 nets then without guides M1 to M3 over the cells of their pin
box, ports included. Its first pass left 4,670 violations, 168 of them M6 shorts.

The passes of that route left these counts, in order: 4,670, 791, 489, 143, 117, 105, 102, 96,
47, 47, 47, 17, 17, 12, 12, 12, 12 and 18. The last 12 to 18 are one short each on M2 to M5, 12
shorts on M6 and one or two V6 cut-spacing errors, and they have held for five passes of about
ten minutes each, so the route was still running at the end of this session's work with no
database written. Run 14 therefore still has no GDS and no sign-off. The router's report, which
it writes only at the end, will name the nets behind the M6 shorts.
