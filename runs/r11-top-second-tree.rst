Run 11: top with per-lane reset registers and a second clock tree design
==========================================================================

Top rebuilt from synthesis with the datapath reset copied per lane (commit d057bb8), the grid fix
for the rows under the SRAM pairs (a87f48e), the lane's final views after its third ECO round, and
a second design of its clock trees (d57252b), then routed and signed off (b03077c). 4 threads, SS alone for the trees and their balancing, SS and FF for
repair. The trees were first tried on the placement of run 8, which is where the figures in the
first section come from; the rest is the rebuilt top.

What the first trees got wrong
------------------------------

Run 9's sign-off showed most of the top's misses to be clock arrivals, not logic:

- The store-to-AXI crossing (-430.9 ps) launched from a register tree leaf at 830 ps and was
  captured on the clk_h tree at 580 ps, with 17 hold buffers in the path from an FF hold miss. Its
  logic is about 370 ps. No register stage is needed there.
- The template SRAMs hung on the nearest leaf of the register tree, up to 177 um away, and were
  clocked at 825 to 1,378 ps. Their address inputs then missed hold by 297.8 ps at FF.
- The leaves of the register tree had 25 sinks within 60 um. Routed, a far sink saw 58 ps of wire
  and 193 ps of slew at TT, against the 60 ps clock slew limit (520 pins over).
- The register tree spread from 593 to 766 ps (5th to 95th percentile), which cost 9,053 hold
  buffers after the trees.
- The registers were balanced to the lane pins plus the lane's tree as its clock tree stage
  estimated it (205 ps). The routed lane takes 149 ps (158, 142 and 148 ps for clk_core, lane_h and
  lane_q), so the top's registers launched about 55 ps after the lane flops they feed.
- The clock generator's phase_zero register, which drives ``clk_phase``, sat on the early branch
  at 100 ps (618 ps of port skew, output hold -77.8 ps).

Second design
-------------

- The core mux drives two buffers only: the lane branch's root and a small buffer for the clock
  generator and the register branch. The lane branch is built after the tree builder has run, so
  that its long-wire repair adds no buffers to it, from SLVT buffers.
- The register and clk_h trees use SLVT buffers and leaves of at most 12 sinks within 30 um. The
  SRAMs stay on the tree builder's macro trees, which clock them early, and each SRAM clock pin is
  delayed to the registers' arrival.
- The branches just above the leaves are delayed to within 15 ps of the latest branch of their
  tree (32 branches and 114 buffers on the register tree in this run).
- The registers are balanced to the lane flops' mean arrival, read from the routed lane. The root
  chains end with a buffer sized to land closest to it.
- The clock generator's step and clk_phase registers were moved to the register branch, for the
  port skew of ``clk_phase``. Hold repair into them then put its buffers on the phase counter's
  own nets, which the dividers' sync register needs for setup, and stopped after 105 buffers at
  -285.7 ps. They are back on the early branch, and their hold is repaired on their own outputs.
- The balancing reads the constraints again before it sets the register target, because a
  generated clock's latency is not updated when buffers go in ahead of its register. Without
  that, the lane branch got six delay buffers where two were needed, and the lane pins came out
  100 ps later than the stage reported.

On run 8's placement the register tree then spread from 645 to 689 ps (5th to 95th percentile),
against 593 to 766 ps before, for 126 more buffers.

Lane pins and insertion
-----------------------

The lane branch has three levels over 260 um from the centre. Traced at SS, the core clock leaves
its mux at 98 ps with a 102 ps slew, and each 150 um run of the H-tree takes about 40 ps of wire
on top of its buffer. SLVT buffers and the mux driving the branch root alone took about 8 ps off.
The divider's register and mux then add about 105 ps, so the divided clocks reach the lane pins at
about 440 ps at best. In this design that no longer binds: the register tree, six levels across
the 681 um die with its branches balanced, reaches the registers at about 670 ps, and the lane pins
are delayed to about 520 ps so that the lane flops come at the same time. The lane flops are
therefore at about 670 ps against the specification's 595 ps. Three designs of the tree have now
missed that target (run 8, the SLVT branch, and the balanced tree here). It stays open.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - specification
     - run 9
     - run 11
   * - lane clock pins, SS
     - about 280 ps, the three within 10 ps
     - 479 to 517 ps, within 18 to 23 ps
     - 526 to 529 ps (clk_core), within 10.1 to 13.0 ps
   * - lane flops (pins plus the routed lane's trees)
     - 595 ps (clk_core), 714 ps (divided)
     - 660 to 753 ps
     - about 686 ps (clk_core), 658 to 670 ps (divided)
   * - top registers, clk_core
     - the lane flops' arrival
     - mean 716 ps, 129 to 855 ps
     - mean 669 ps, 132 to 744 ps (the clock generator's own registers at 132 ps)
   * - top registers, clk_h
     - the lane flops' arrival
     - mean 703 ps, 413 to 1,206 ps
     - mean 664 ps, 651 to 719 ps
   * - SRAM clock pins
     - at the registers' arrival
     - 791 to 1,206 ps
     - 622 to 694 ps
   * - hold buffers after the trees
     -
     - 9,053
     - 3,973

The lane pins and registers above are from the balancing stage's report at SS on placement
parasitics, with the lane flops taken as the pins plus the routed lane's own insertion.

Timing after the trees and after global route
---------------------------------------------

The stage reports of the repair and global-route steps are made with SS and FF loaded in one
session, where a divided clock's latency mixes the corners. They showed lane_h misses of up to
-130 ps at the lanes' write ports and hold misses of -88 ps at their reset pins, none of which a
session with one corner shows. A report with one corner loaded at a time now follows global route
(``make top-groute-corners``), on placement parasitics::

  after the trees     SS setup  -40.8 ps, 4 endpoints     FF hold  -8.1 ps, 8 scan paths
  after global route  SS setup  -77.5 ps, 10 endpoints    FF hold  met

Every miss at global route but one is the clock generator's ``step`` register into the reset
copies of the outer lanes. ``step`` is clocked at 125 ps, on the early branch, and the copies at
about 555 ps, so hold repair at FF put 20 BUFx2 (620 ps at SS) on its output, and the 300 um run to
lanes 0, 1, 6 and 7 comes on top. The last is the central reset register into a write bus stop
(-10.3 ps). These are left to an ECO on the routed database: the hold chain has room at FF, and
the weak hold buffer on the long run (117 ps) can be upsized.

Global route on M2 to M7 had no overflow (M2 23.2%, M6 19.7%, M7 0.7% of their resources used,
1,216,234 um). Repair there added 269 buffers for slew and 866 for hold. The top then has 39,488
cells of its own (4,839 hold buffers and 730 clock buffers among them), against 44,071 in run 9.
Detailed route was started from this database.

Detailed route and hand-off
---------------------------

Detailed route on 8 threads reached zero violations in six passes, 119 minutes (26 GB at its
peak), while the lane's ECO rounds and sign-off shared the machine::

  pass           0      1      2     3    4   5
  violations  17,549  2,510  2,129  150    6   0

Sign-off's netlist reader then stopped on the final netlist: 226 delay buffers of the balancing
had taken the names of nets, because insert_buffer runs its own number into the index given to
it. A stage after routing now renames such instances (``flow/top/names.tcl``), and the balancing
separates the index. The final stage (39,480 cells of the top's own, 16,474 taps) and the GDS
(145 MB, with the lanes) were made again from the renamed database.

The top's placement, trees and routing were made on the lane's views after its third ECO round.
The lane's fourth round (run 10) changed its Liberty slightly and not its LEF, so sign-off reads the
top against the lane's final views, and ``make`` will rebuild the top from its floorplan on them.

Own checks on the final views
-----------------------------

``make checks`` on run 11's final views (both netlists, SPEF per instance, one corner a session)::

  flat timing func SS    setup -288.4 ps (952 endpoints), hold -97.6 ps (2,505)
  flat timing func FF    hold -122.8 ps (4,864)
  flat timing shift SS   hold -505.4 ps (3,033)
  flat timing shift FF   hold -384.3 ps (5,497)
  clk_core at lane flops 674 to 755 ps (means), against 595 ps
  divided at lane flops  659 to 752 ps (means), against 714 ps; lanes 0, 2 and 3 over
  crossing match         top to lane up to 215 ps, clk_core to clk_h 211 ps; lane_h to lane_q within 28 ps
  channels               11.994 um, all seven
  top's own cells        39,480 against the 30,000 limit

``make simchecks``: divider phase and four-state reset pass on the RTL and on the final netlists
(the divider-register cell that stopped them in run 9 is gone), and scan shift passes through
every chain.

The routed clocks came out far from what the balancing read on placement parasitics. The clk_h
registers sit at about 556 ps, some 110 ps before the clk_core registers (the balancing had them
together at 664 and 669 ps), and the lanes' clk_core flops spread from 674 ps (lanes 4 and 5) to
755 ps (lanes 2 and 3), where the balancing had every lane pin within 4 ps. The lane branch's
trunks were routed with much more resistance than the M5 estimate: sign-off reads 459 ps of slew
at TT at the input of ``clock_lane_0123``. Setup's worst paths are the write bus's lane-select
registers (``carried_lane``) fanning out to the bus stops across the south band, which read within
10 ps on placement parasitics and -288 ps on extracted ones.

The next pass therefore balances on routed parasitics: the trunk on upper metal with a
non-default rule, the balancing after global route, and an ECO on the routed database for the
write bus and the hold misses.

Sign-off
--------

``signoff run --record`` at commit b03077c (101 minutes, DRC 6,043 s of it) passed 20 checks,
among them DRC, routing, equivalence, structure, crossings (the per-lane copies' entry works), rtl,
bench, coverage, mutants and power (153.8 mW). Grid, LVS, the lane LEF check and levels now pass
too: they failed only because their rows were still pending, and those rows are gone. Its
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 11
   * - setup, func SS
     - -430.9 ps (646 endpoints)
     - -288.5 ps (669), the write bus's lane-select fan-out
   * - hold, func FF
     - -297.8 ps (453)
     - -122.8 ps (961), clock generator to dividers and top to lane write ports
   * - recovery, func SS
     - -237.4 ps
     - +310.7 ps
   * - slew, SS
     - 555 pins, worst 2.35 ns
     - 512 pins, worst 506 ps
   * - clock pin slew, TT (limit 60 ps)
     - 520 pins, worst 200 ps
     - 75 pins, worst 164 ps
   * - grid
     - 114 cells cut off from VDD
     - every cell fed
   * - IR drop (limit 2%)
     - not computed
     - VDD 2.08%, VSS 3.53%, at one register-tree leaf buffer
   * - LVS
     - 2 shorts into lanes, 1 VDD open
     - clean
   * - lane LEF against the layout
     - 12 differences
     - none
   * - gate-level runs
     - 12 of 24
     - 12 of 24, now a lane's record queue overflowing in the runs on the final netlist

