Run 27: both levels from an empty folder, and the port registers on the first trees
===================================================================================

Run 27 is ``make -j2 all`` from an empty build folder on a new build machine, at commit c5dc68c
(round 21 pads hold in up to four iterations). Run 26's build folder was lost with the old
machine. On this machine the lane's detailed route took 1 h 23 min (39 min in run 25, with 0
violations both times), partly while CI ran beside it, and the lane was in its fourth ECO round
at 14:55, so the top's stages and both sign-offs go on in a later session from the stamps.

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
