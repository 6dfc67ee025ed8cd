Run 8: top clock trees, repair and routing
==========================================

Top at commit b6c4f23 (clock trees and repair) and the commits after it for global route, on the
widened floorplan of commit 7b397e6 (681.26 x 227.07 um), with the lanes timed by the abstract of
their own clock trees. 4 threads, SS for the trees and their balancing, SS and FF for repair.

First tries and what they showed
--------------------------------

The first tree was built on the placement abstract of the lane, whose clock pins carry every lane
flop's load because the lane's trees did not exist yet. The divider's mux then drove 1.5 ns slews
into the lane_h pins, and the lane pins came out at 1.0 to 2.5 ns. From then on the top reads the
abstract written from the lane's trees, whose clock pins load only the root buffer.

With that view, the tree builder's own trees over the whole core clock were slow: the register
tree had ten or eleven levels, three buffers in a row on the longest segments, and three repeaters
before many leaves, so its registers lay between 456 and 705 ps before any balancing. Large
buffers 80 um apart and clusters of at most 25 sinks within 60 um brought it to five or six levels.
The lane branch was then laid by hand as an H-tree over the eight lanes, which have one pitch, so
every lane sees the same wire. A trace of the slowest lane path showed the core clock's AO22 mux
driving the branch roots with a 200 ps slew; a small buffer beside the mux took that to 70 ps and
saved about 60 ps.

Balancing the three pins of a lane with whole buffers first overshot (each BUFx2 or BUFx4 adds 20 to
26 ps) and, with passes that chased the latest pin, pushed every lane up by 80 ps. The last buffer
of each chain is now sized to land closest to the latest pin, and one that lands further away than
the gap it was for is taken out again.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - specification
     - run 8
   * - lane clock pins
     - about 280 ps, the three within 10 ps
     - 479 to 517 ps; within 18 to 23 ps after legalisation (within 8 ps before it)
   * - lane flops (pins plus the lanes' 205 ps)
     - 595 ps (clk_core), 714 ps (divided)
     - about 700 to 720 ps (estimate from the lane's own tree)
   * - top registers, clk_core
     - the lane-flop arrival
     - mean 716 ps (target 710), but 129 to 855 ps
   * - top registers, clk_h
     - the lane-flop arrival
     - mean 703 ps, 413 to 1,206 ps
   * - template SRAM clock pins
     - on the register tree
     - 825 to 1,378 ps

Why the lane pins are late: the core clock reaches the mux at 44 ps and the branch buffer at 78 ps;
the 155 um runs of the H-tree need two repeaters each, and the divider registers see their clock
at about 400 ps. The divider's clock-to-output (75 ps) and the bypass mux driving the lane pin and
three synchroniser flops (57 ps) follow, and the clk_core pin is delayed to match.

After repair at both corners with placement parasitics (43,050 cells, 41.9% utilization, SLVT 4.9%)
setup still missed on every clock::

  clock      wns_ps    tns_ps  failing
  clk_core   -167.6    -585.3       11
  clk_h      -452.5   -7269.4       42
  lane_h_7   -352.4    -992.3        4
  lane_q_7   -445.5    -445.5        1

The lane_h and lane_q misses are the datapath reset: one register (``u_reset_align.held``) drives
the reset_core, reset_h and reset_q pins of all eight lanes, 24 pins across 620 um, against the
lane's 200 ps share. The clk_h misses are the store lookup queues' clk_core registers feeding the
AXI slave's registers in the centre, up to 25 cells. Neither can be mended by sizing. The next pass
needs a datapath reset register beside each lane's divider and a register stage on the
store-to-AXI crossing, both RTL changes.

Global route on M2 to M7 had no overflow (M2 23.7%, M6 19.5%, M7 0.8% used). Setup repair on
global-route parasitics reroutes the whole top after each move and had not finished its first
pass after half an hour, so only slew and hold are repaired at global route, hold on placement
parasitics with a 10 ps margin. At a 20 ps margin it inserted 4,500 hold buffers and left -411 ps
at the template SRAMs' chip-enable pins, whose clocks arrive up to 670 ps after the registers that
drive them; incremental global routing then crashed in the legaliser, so the stage now routes
globally again from scratch after repair.


Detailed route and hand-off
---------------------------

From that global route, detailed route on 8 threads reached zero violations in nine passes, 128
minutes with pin access (24 GB at its peak)::

  pass           0      1      2     3    4   5   6   7   8
  violations  16,872  2,549  1,930  129   11   3   2   2   0

The final stage removed the four scan_out port buffers of chains 32 to 35 and filled the rows
(44,071 cells, 16,474 taps). The GDS holds the eight lanes' GDS and 226 cells in all, 148 MB; the
kit ships no GDS for fakeram_256x64 or fakeregfile_128x64, so the SRAMs stay empty cells there.
Total wire 1,160,581 um.
