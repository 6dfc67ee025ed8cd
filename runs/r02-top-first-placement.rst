Run 2: first top placement
==========================

Top ``lakeshore_mdp`` with the lane abstract of run 1, ORFS synthesis with the lanes as black boxes,
then our own floorplan, grid, global and detailed placement stages, at SS with ideal clocks.

Two failures decided RTL changes::

  clock      wns_ps    tns_ps  failing
  clk_core   -100.9    -359.9        9
  lane_q_0  -1679.3   -1679.3        1
  ...
  -100.9  13  u_framer.u_slot_grant.credit_sample[4] -> u_framer.table_header[4]
  -1679.3 12  u_reset_align.held (clk_core) -> rec_valid[0]

The clk_core path ran from the returned-credit sample through the grant decision to the stall of the
framer's earlier stages in the same cycle. Eight cells of logic, then about 470 ps of buffered wire
across the south band. We added a skid register between the framed and grant stages, so the stall
that reaches the table stage and the FIFO is registered; a stall of n cycles still costs n cycles and
the slot loop keeps its eight edges.

The lane_q path ran from the clk_core datapath reset through the lane's ``rec_valid`` gate to the
record port, which has 1,600 ps of its own budget: it can't be met, and it would also cut short a
record that the book builder takes at the stop edge. ``rec_valid`` is now gated by the power-on reset
alone, which asserts at once while the divided clocks stand still.

The top had 33,499 placed cells (27,414 from synthesis, the rest port, repair and repeater buffers),
44.6% utilization of the core with lanes and SRAMs. Hold, the clock tree and routing were not run.
