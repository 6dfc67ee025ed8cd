Run 27: both levels from an empty folder, and the port registers on the first trees
===================================================================================

Run 27 is ``make -j2 all`` from an empty build folder on a new build machine, at commit c5dc68c
(round 21 pads hold in up to four iterations). Run 26's build folder was lost with the old
machine. The run stopped with its session in the lane's fifth ECO round and went on from the
stamps in the next session, on the same machine and build folder, at commit c53e15b, whose
changes since c5dc68c touch neither level's flow.

Lane
----

Stage times on this machine (``make -j2 all``, with the top's synthesis beside the lane at
first): floorplan to trees 12 min, global route 9 min, detailed route 1 h 25 min (0 violations;
39 min in run 25), ECO rounds 1 to 4 40 to 57 min each, most of it in each round's detailed
route, whose first two passes go over the whole lane (11 and 12 min in round 4). Rounds 5 and 6,
the final database, GDS and the three timing views followed in the next session.

``signoff run signoff/mdp_lane.toml --record -j 6`` at commit c53e15b: SIGNOFF PASS, 26 checks
passed. Setup +11.2 ps and hold +3.6 ps (run 25: +11.1 and +4.3 ps), cell area 3,246.7 um²,
wire 249,463 um (run 25: 249,795 um), power 5.38 mW. The route is not the same as run 25's on
the other machine from the same scripts and thread count, as runs 15 and 16 showed before. The
lane picture in the README is drawn from this run's GDS.

Port registers after the tree builder
-------------------------------------

While the lane ran its ECO rounds, we built the top's floorplan, placement and trees
(``top-cts-trees``) in a scratch folder on the placed lane's abstract, and read the clock arrival
at every register that an ``in_*`` input reaches or that drives ``clk_phase``, one corner loaded
at a time, on placement parasitics. The arrivals are from the ideal clk_core edge, against the
mean over the top's 4,697 clk_core registers:

==================================  =====  ===============  ===============
registers                           count  SS, mean offset  FF, mean offset
==================================  =====  ===============  ===============
``u_ingest.write_beat``             139    +57.7 ps         +49.4 ps (-0.1 to +131.4)
``u_reset_align.held``              1      +81.6 ps         +75.8 ps
``u_reset_clock`` stages            2      +21 ps           +16 ps
``u_ingest.write_valid``, ready     2      +3 ps            0 ps
``u_clock_gen.phase_zero``          1      -396.0 ps        -305.5 ps
==================================  =====  ===============  ===============

All registers: 138.8 to 689.4 ps at SS (median 526.3 ps, mean 536.1 ps), 69.7 to 507.9 ps at FF.

The tree builder leaves the ingest registers, at the west end of the south edge and the farthest
sinks from the root in the north band, up to 131 ps after the mean at FF, where the sign-off's
port skew check allows 40 ps. Run 25 ended with them about 200 ps after the FF reference, so
the later balancing and ECO rounds widen a spread that the first tree already has. A fix
belongs in the tree stage: the port registers on a branch of their own, balanced to the mean of
the register tree with buffers and wires like the register tree's, so that the offset scales
with the corners. It has not been written or tried; this trial's lane views are the placed
lane's abstract, not the final views, and nothing after the tree builder was run on it.

Port registers through the top's stages
---------------------------------------

``scripts/port_arrivals.tcl`` reads one stage's database at one corner with placement
estimates, and prints the reference register that ``at_mean_arrival`` picks for the input
budgets, the mean over the top's clk_core registers, and the port registers by group (late
rising arrival from the ideal clk_core edge). On run 27's own top, built on the final lane
views; the routed rows read the detailed route's database (after the names stage) with the
parasitics that ECO round 1 extracts from it:

=================  ======  =========  ========  =============================  ======================
stage              corner  reference  mean      ``u_ingest.write_beat`` (139)  ``u_reset_align.held``
=================  ======  =========  ========  =============================  ======================
trees balanced     SS      675.0 ps   676.5 ps  713.3 to 725.9 (mean 719.7)    721.1
trees balanced     FF      460.9 ps   462.1 ps  485.3 to 519.5 (mean 500.4)    486.9
tree repair (cts)  SS      666.3 ps   668.3 ps  703.6 to 716.2 (mean 710.3)    713.7
tree repair (cts)  FF      456.5 ps   456.4 ps  479.1 to 512.0 (mean 493.6)    482.2
routed, extracted  SS      831.2 ps   832.6 ps  841.3 to 883.8 (mean 860.6)    871.0
routed, extracted  FF      616.7 ps   617.7 ps  615.7 to 685.6 (mean 642.9)    636.5
=================  ======  =========  ========  =============================  ======================

After balancing, the ingest registers stand 38 to 51 ps after the reference at SS and 24 to 59 ps
at FF, with u_reset_clock's three stages and u_reset_align.held beside them, and
u_clock_gen.phase_zero at 136.6 ps SS and 69.9 ps FF on the generator's early branch. The
balancing stage brings each branch within 15 ps of the latest branch, which is the ingest
registers' own at the far south-west, and then delays the roots to the lane flops' mean, so the
mean of the whole tree lands about 45 ps before that branch. The port skew limit of 40 ps is
missed by the ingest branch already at this stage; run 25's final layout had it about 200 ps
after the reference at FF, so the later rounds widen it further. After the detailed route the ingest registers stand 10 to 53 ps after the reference at SS and
-1 to +69 ps at FF, and the two trees have come apart: the clk_core registers' mean is 832.6 ps
at SS and 617.7 ps at FF, the clk_h registers' 630.4 and 381.2 ps (at the tree stage, on
placement estimates, 668.3 and 663.5 ps at SS), which is the top's crossing match miss before the
ECO rounds. After ECO round 12, which routes the whole top again with rounds 1 to 11's changes (round 2 among
them, the first balancing on routed wires), read on the parasitics that round 13 extracts:
reference 981.6 ps at SS and 675.8 ps at FF; the ingest registers from 949.9 to 1,198.8 ps at SS
(mean 1,009.3) and 652.7 to 877.3 ps at FF (mean 703.8), so up to 217 ps after the reference at
SS and 202 ps at FF; the clk_h registers' mean 744.2 ps at SS against clk_core's 982.2 ps. The
ingest spread that run 25 ended with is there by round 12. After round 14, which balances the
trees again on round 12's wires, read on the parasitics that round 15 extracts from round 14's
database (the nets that round 14 changed are not routed until round 20): reference 968.2 ps at
SS and 623.5 ps at FF; the ingest registers from 944.2 to 1,090.8 ps at SS (mean 967.0) and
601.5 to 747.6 ps at FF (mean 634.2), so from -24 to +123 ps about the reference at both
corners; the clk_h registers' mean 971.8 ps at SS against clk_core's 968.5 ps, and 570.5 against
624.1 ps at FF. Round 14 brings the two trees and the ingest registers' mean back to the
reference, but the ingest registers still spread over 147 ps among themselves: the balancing
only adds delay, and its target, the register sinks' 95th percentile, lies below the branch's
latest registers, which stay that much later than the rest.

After round 20, which routes the whole top again with rounds 13 to 19's changes, read on the
parasitics that round 21 extracts from it: reference 1,146.1 ps at SS and 776.5 ps at FF; the
clk_core registers' mean 1,145.7 ps at SS and 776.8 ps at FF, the clk_h registers' 995.8 and
589.9 ps, so the two trees stand 150 ps apart at SS and 187 ps at FF again; the ingest registers
from 1,131.7 to 1,363.0 ps at SS (mean 1,156.0) and 765.3 to 982.8 ps at FF (mean 797.1), so
from -14 to +217 ps about the reference at SS and -11 to +206 ps at FF. From round 14 to round
20 the clk_core mean moved by +177 ps at SS and the clk_h mean by +24 ps. Rounds 2 and 14 size
their delay chains on parasitics in which the chains' own new nets have no wires yet, and the
full route that follows each adds those wires and routes the tree nets anew; how much of the
177 ps comes from each has not been split. Rounds 21 and 22 do not balance the trees, so the
final layout keeps what round 20 leaves, and a balancing that holds has to come after the last
full route, on its wires, with its own changes routed into them. The diagnostic lists no register behind ``clk_phase`` on round 20's database,
where round 14's had ``u_clock_gen.phase_zero``; why has not been traced.

The ingest registers' clock on round 20's database at SS (a scratch script not kept, reading
each register's leaf buffer and the buffers above it): the 139 registers hang on twelve leaves
at the south-west corner. Eight leaves (95 registers) are fed from ``clkbuf_5_0_0`` at about
(86, 25) um and clock their registers at 1,132.0 to 1,150.4 ps. Leaves 394 to 396 (36
registers) are fed through a chain of round 1's slew repeaters (``clock_eco_1_*``) that runs
back past (340, 60) um, and clock them at 1,163.2 to 1,164.4 ps. Leaf 397 (8 registers, at
(20, 3) um) is fed through another such chain that runs back past (251, 66) um, and clocks them
at 1,362.9 ps, 217 ps after the reference. The tree builder hung these four leaves on branches from the middle of the die;
round 1 then buffered the long wires, and no later round moves a leaf to a nearer branch. Moving
leaf 397 to the net that feeds leaves 4 and 5 (about 1,079 ps at their inputs) would put its
registers near theirs; that is a leaf move on a routed database, not yet written.

Why the balanced tree's mean lies below its bulk: the balancing stage delays only the buffers
whose children are all leaves. A leaf that hangs beside deeper branches, and a register that
hangs on an inner buffer, get no delay. Walking run 27's balanced register tree at SS (placement
estimates, a scratch script not kept) puts 3,737 of its 4,690 register sinks at 675 to 750 ps and
901 at 475 to 625 ps, among them leaves such as clkbuf_leaf_116 (546.6 ps) that hang beside
deeper branches; the mean over all is 678.8 ps. Two scratch trials
from run 27's trees, neither in the flow:

- every shallow leaf and every register on an inner buffer made a unit of its own, beside the
  leaf parents: 114 units, 600 delay buffers, mean 698.8 ps, still 592 registers at 600 to 675 ps;
- every leaf a unit of its own: 433 units and 2,559 delay buffers, mean 686.4 ps, 1,060 registers
  at 600 to 675 ps. Each chain put ahead of a leaf takes the leaf's large input off its parent's
  net, so the siblings balanced before it come out early; a single pass does not converge.

ECO rounds 2 and 14 balance the whole tree again, top down from every buffer's latest sink on
routed wires, so what the first balancing leaves matters to the final layout only through those
rounds. The readings after round 14 decide whether the fix belongs in the tree stage or in
those rounds.

Top
---

The top's stages on this machine (``make -j2 all``, resumed from the stamps over three sessions
on the same build folder): floorplan to the balanced trees 10 min, tree repair 8 min, global
route 21 min, detailed route 1 h 22 min (0 violations), ECO rounds 1 to 11 27 min, round 12's
full route 2 h 06 min, rounds 13 to 19 (from 21:53 to 22:42, with a restart between sessions)
about 45 min, round 20's full route 2 h 03 min, round 21 1 h 39 min (four list-and-pad
iterations, 1,644 hold pads with 152 endpoints not fully padded, its route into the kept wires
1 h 15 min, 0 violations), round 22 28 min, the final database 2 min, the GDS 3 min and the
hand-off views 20 min. The rounds' own reports, read as they came::

  round 21  hold before repair, worst of SS and FF  -105.5 ps
  round 22  setup at SS before the swaps -176.6 ps, after them -126.4 ps
            709 cells swapped to SLVT, 528 refused by the hold checks, 68 slowed to RVT for hold
            SLVT share 10.5%; 38 pins over the slew limit at SS
  final     46,812 cells of the top's own, 65,045 um2, 43% utilization

These are the rounds' own sessions, not sign-off. On this layout each hand-off SDC times every
port as the project's SDC does: 2,140 ports in each mode at SS and 2,137 at FF, the largest
difference 0.06 ps, against a limit of 0.2 ps.

Top sign-off
------------

``signoff run signoff/lakeshore_mdp.toml -j 8 --record`` on run 27's top, at commit 7846673
(whose changes since c5dc68c touch neither level's flow), 1 h 25 min, most of it in DRC's 318
windows: **SIGNOFF FAIL**, 26 checks passed, slack and clocks failed, electrical open on its
pending row; 19 figures written to ``runs/signoff.csv`` (cell area 5,875.5 um², wire
1,186,980 um, power 157.9 mW, setup -126.4 ps, hold -117.4 ps).

- Setup at SS, functional: -126.4 ps on 120 endpoints. The worst start at ``u_reset_align.held``
  on clk_core and end at the SRAM stores' ``tpl_valid`` and ``read_pointer`` registers on clk_h
  (-126.4 to -53.7 ps), whose tree ends 150 ps before clk_core's at SS after round 20 (above);
  then ``u_fifo.head_beat`` into ``u_framer.table_header`` (-116.6 ps) and the write bus into
  the outer bus stops and lane 7 (-85.0 to -67.7 ps). ``in_ready`` now meets its output budget.
- Hold at FF, functional: -101.7 ps on 53 endpoints, led by ``in_data`` into the eight
  ``u_ingest.write_beat`` registers on leaf 397 of the register tree (above); at TT -50.5 ps on
  15. Shift mode: -117.4 ps on 115 endpoints at FF, -65.5 ps on 18 at TT, led by the same
  inputs. Hold at SS: -4.4 ps on one endpoint, ``u_reset_align_lane_2.held`` into lane 2's
  ``reset_q``. Output hold: ``clk_phase`` -43.1 ps at FF, and -29.9 ps in shift mode at FF.
- Slew: 38 data pins over 320 ps at SS (worst ``_40308_/B1`` at 400.1 ps), 25 at TT and 24 at
  FF. Clock pin slew at TT: 68.5 ps at ``u_framer.u_slot_grant.lookup_key[14]/CLK``, 5 of 5,090
  clock pins over 60 ps.
- Port skew: clk_core 973.5 ps at SS (``u_reset_clock.stage_delayed`` at 104.3 ps against a
  mean of 1,078.0 ps; 11 of 151 port registers over at SS and TT, 47 at FF), 780.7 ps at TT and
  676.7 ps at FF; scan_clk 961.0 ps at SS (``u_clock_gen.phase_zero``), 767.5 ps at TT, 662.5 ps
  at FF; clk_h 122.0 ps at SS and 90.9 ps at TT against 80 ps
  (``u_axi.u_registers.feed_header_bytes[57]`` at 815.1 ps against a mean of 937.1 ps at SS).
- Passed: lock, size, structure, design, crossings, equiv, placement, grid, coverage,
  parasitics, corners, bench, power, gate-level runs (24 of 24), macros, LVS, exceptions,
  constrained, sdc, rtl, IR drop (1.77% VDD, 1.72% VSS), routing, mutants, DRC, levels, goals.

A balancing round after round 20: a scratch session
-----------------------------------------------------

A round that runs after round 20 and before round 21 was written as a scratch script and run on
run 27's round 20 database with round 21's extraction, at SS, and stopped after its legalisation,
before its route; it is not in the flow. It moves every leaf of the register trees whose registers stand
more than 15 ps after the register sinks' 95th percentile to the net of an inner tree buffer
within 100 um that lands 5 to 80 ps before it (counting the leaf's own delay and 0.15 ps a
micrometre of new wire), removes the buffers that fed it alone, and balances the trees as rounds
2 and 14 do, counting a moved leaf's registers at the arrival worked out for them. Its report::

  register sinks: 5040, mean 1138.0 ps, 95th percentile 1179.1 ps, latest 1363.0 ps
  leaf 397 (8 registers, 1,362.9 ps) to clock_eco_1_59 at 17.7 um, worked out 1,164.6 ps; 18 buffers removed
  three more leaves moved (1,217.7, 1,203.2 and 1,194.6 ps); leaf 147 (1,207.9 ps) found no buffer
  balancing target 1,174.2 ps (the 95th percentile after the moves); 182 delay buffers
  worked out after balancing: clk_core registers mean 1,179.3 ps (1,113.9 to 1,208.3),
  clk_h registers mean 1,168.5 ps (1,005.8 to 1,197.2)

The worked-out figures count no wire on the new nets; only the round's route and the next
extraction can show what the layout gets.

The project's own checks
------------------------

``make checks`` on run 27's final views, at commit b871a9d after the sign-off (43 min):

- flat timing: functional setup at SS -128.3 ps over 3,982 endpoints and hold -14.3 ps over 8;
  functional hold at FF -148.0 ps over 234; shift-mode hold at SS -14.4 ps over 29 and at FF
  -167.8 ps over 350;
- insertion at the lane flops (SS): clk_core lane means 1,056.5 to 1,154.9 ps against 595 ps;
  skew clk_core 1,252.0 ps, clk_h 217.8 ps, lane_q 178.4 to 217.1 ps, lane_h 14.6 ps; the three
  clocks at each lane's pins within 6.8 to 13.4 ps (lanes 2, 3, 4, 6 and 7 over 10 ps);
  crossings: 34 of 66 timed ones over 50 ps, clk_core to clk_h at the top +281.5 ps and clk_h to
  clk_core -236.9 ps;
- physical: the lane passes; the top's 46,812 cells against the limit of 30,000;
- the ``scan_mode`` window: passes at SS (566.5 ps to spare) and FF (994.8 ps).

``make simchecks`` was not run on this layout.
