Run 6: lane clock trees and a first routing attempt
===================================================

Lane at commit d6ba37e, from the placed database of run 4: ``flow/lane/cts.tcl`` (clock trees, the SDC
read again with ``::clock_tree_built``, setup and hold repair) and ``flow/lane/route.tcl`` (global
route, repair, detailed route), 4 threads, SS and FF loaded in one session.

The three trees came out four LVT buffers deep at every flop, with M5 clock wire RC. Insertion at
SS, counted from the pins' 280 ps source latency and so including the pin's driving cell:

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - min (ps)
     - max (ps)
     - mean (ps)
   * - clk_core
     - 1066
     - 201.2
     - 219.8
     - 211.8
   * - lane_h
     - 511
     - 193.2
     - 204.3
     - 197.5
   * - lane_q
     - 1010
     - 196.0
     - 216.2
     - 205.9

The means lie within 14.3 ps of each other and the largest is 219.8 ps, inside the lane's budget of
30 ps and 300 ps. After repair (176 hold buffers, 24,792 cells, 52.3% utilization), with placement
parasitics: setup +6.2 ps at SS, hold +17.6 ps at SS and +4.3 ps at FF. The FF figure comes from a
session with both corners loaded, which can mix the slow corner's latency into the fast one, so it
must be taken again with FF alone.

Global route on M2 to M6 had no overflow (M2 59.7%, M3 65.4% used). On its parasitics setup read
-55.7 ps; one round of repair brought it to clk_core -1.1 ps, lane_h -10.4 ps, lane_q +3.4 ps (TNS
-14.6 ps), hold at least +2.8 ps at FF. Detailed route was stopped in its second pass for lack of
time. Its first pass ended with 21,085 violations, mostly on M2 and M3::

  eolKeepOut 12,929   short 3,005   EOL 3,565   spacing 1,742

Whether the router converges from there is not known; each pass takes about 30 minutes at this size.
Not run: extraction, fill, GDS, sign-off. Next: a second setup repair after the incremental reroute,
and a look at M2 and M3 pin access before the next detailed route.
