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
ingest spread that run 25 ended with is there by round 12. The reading after round 14, which
balances again on round 12's wires, is still to come.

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
