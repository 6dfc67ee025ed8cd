Run 1: first lane synthesis and placement, and the choice of fields per cycle
=============================================================================

Lane ``mdp_lane`` with ``FIELDS_PER_CYCLE`` = 4, from ORFS synthesis through our own floorplan, grid,
global and detailed placement stages (``make lane-place``), at SS with ideal clocks, 4 threads. This
was the first full pass of the lane flow.

Synthesis gave 28,476 cells (3,300 um², 2,323 flops, 18.8% SLVT), which is 14% over the plan's 25,000.
The die was sized from the area with scan flops at 52% to 70.47 x 100 um. Placement met every clock:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
   * - clk_core
     - +1.0
     - 0
   * - lane_h
     - +44.4
     - 0
   * - lane_q
     - +9.3
     - 0

Placed: 26,930 cells and 1,088 taps, 51.3% utilization, LVT 21.9%, RVT 66.3%, SLVT 11.8%, four scan
chains of 580 or 581 flops.

The tightest paths were the lane_h toggle to the ``wr_credit`` pin (+1.0 ps, the flop sat at the north
edge because it also steers extraction) and ``reset_q`` to ``rec_valid`` across the lane (+9.3 ps).

Decision on the lane's size. We synthesised the same RTL with ``FIELDS_PER_CYCLE`` = 3 in the same flow
(``VERILOG_TOP_PARAMS``): 26,134 cells against 28,476 with 4. Five fields would add an extractor with
no descriptor to serve. Three is nearest the 25,000 estimate, so the lane is built with 3. It extracts a
message in two lane_h cycles, which still fits one message per lane every four clk_core cycles; the
testbench measured latency 17 cycles (15 with 4) and the full peak throughput with both values.

What followed: ``wr_credit`` got its own register so that it can sit at its pin, and ``rec_valid`` is
now gated by the power-on reset only (run 2).
