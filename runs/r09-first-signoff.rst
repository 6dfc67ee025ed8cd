Run 9: the top's first full sign-off run and the own checks
============================================================

The top's first full ``signoff run`` ran at commit 36e6582 on the routed top of run 8, with the
lane's final views and GDS of run 7. ``make checks`` and ``make simchecks`` ran beside it on both
levels' final netlists and SPEF.

Sign-off of the top
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - result
   * - pass
     - lock, size, design, placement, equiv, rtl, parasitics, corners, coverage, bench, mutants,
       power, exceptions, constrained, sdc, routing, drc (84 minutes), goals
   * - structure
     - axi_bresp[0] and axi_rresp[0] constant and the byte address bits unread; both are in the
       interface and are listed for the next run
   * - crossings
     - rst_n reaches the aligned datapath reset register, which is not a synchroniser's first
       stage; the register is set at once and released through its synchronised D input, and is
       listed for the next run
   * - slack
     - setup -430.9 ps at SS (646 endpoints; the store lookup queues into the AXI slave), hold
       -297.8 ps at FF (453 endpoints; the AXI template key into the late-clocked template SRAMs),
       recovery -237.4 ps (rst_n to the far lanes' credit-reset synchronisers), clk_phase output
       hold -77.8 ps at FF
   * - electrical
     - 555 pins over 320 ps at SS, worst 2.35 ns at the dividers' mux selects: scan_mode is held by
       case analysis in the flow, so repair never buffered its fan-out
   * - clocks
     - port skew of clk_core 618 ps (the clock generator's own registers sit on the early branch)
       and of clk_h 105 ps; clock pin slew up to 200 ps at TT against 60 ps
   * - grid, ir
     - 114 cells in short row segments beside the macros are cut off from VDD, so VDD is not in
       one piece and the drop was not computed
   * - lvs
     - two shorts of top wires into lanes 2 and 3, and one VDD open at 283.1, 169.8 um
   * - macros
     - the lane's final LEF differs from the abstract that the top was placed with, in its implant
       layers' obstructions
   * - gatesim
     - 12 of 24: the final netlist fails from a random start, with a second template for a slot
       before its extraction in lane 7. The top's u_clock_gen.sync is a DFFHQNx3 there, the cell
       whose simulation model the divider registers need, so that flop updates ahead of its
       neighbours; global placement had sized it up before the bar on that cell applied
   * - levels
     - the lane's run is not PASS
   * - record
     - the top has no row in runs/signoff.csv yet; this run was not made with ``--record``

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS
     - setup -430.9 ps over 5,440 endpoints, hold -98.7 ps
   * - flat timing, func FF
     - setup -52.6 ps, hold -297.8 ps over 692 endpoints
   * - flat timing, shift SS and FF
     - hold -380.8 ps (SS) and -297.8 ps (FF)
   * - insertion at lane flops
     - clk_core 660 to 753 ps against 595 ps in every lane; lane_h up to 731 ps and lane_q up to
       745 ps, over 714 ps in lanes 4 and 5 only
   * - skew per clock
     - clk_core 800 ps, clk_h 429 ps, lane_q 186 ps against 100 ps; lane_h 15 ps
   * - crossing match in the lanes
     - lane_h to lane_q within 27 ps; clk_core to lane_h and lane_q 241 to 260 ps, and clk_h to
       lane_h 234 to 245 ps, against 50 ps, because the top's launching registers lie 150 to 250 ps
       after the lane flops
   * - SLVT, utilization, cells, channels
     - lane passes; top 44,071 cells against twice the 15,000 estimate, and one channel of
       12.042 um
   * - scan shift
     - the lane's four chains and the top's 36 chains (1,250 flops in each of 32 to 35) shift
       through the final netlists
   * - divider phase, four-state reset
     - pass on the RTL; the gate-level runs stop on the same DFFHQNx3 flop as gatesim

Most of these come back to four causes: the top's tree (late lane pins, an early clock
generator, late template SRAMs and a long scan_mode net), the two crossings that need RTL changes,
the placement bar on DFFHQNx3 that came one stage late, and short row segments beside macros that
the grid does not reach. The commit after this run already bars the cell from global placement.
