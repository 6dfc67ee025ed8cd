Run 4: lane with three fields per cycle
=======================================

Lane at commit 335340d: ``FIELDS_PER_CYCLE`` = 3, the start bypass on the write pins, and ``wr_credit``
from its own register. Same flow and settings as run 1 (``make lane``), SS, ideal clocks, 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (4 fields)
     - run 4 (3 fields)
   * - synthesised cells
     - 28,476
     - 26,134
   * - placed cells (no taps)
     - 26,930
     - 24,075
   * - cell area
     - 3,372 um²
     - 3,132 um²
   * - utilization
     - 51.3%
     - 50.8%
   * - clk_core WNS
     - +1.0 ps
     - +3.0 ps
   * - lane_h WNS
     - +44.4 ps
     - +28.3 ps
   * - lane_q WNS
     - +9.3 ps
     - +6.2 ps
   * - SLVT share
     - 11.8%
     - 8.7%

The floorplan sized the die again from the cell area, to 65.29 x 100 um (70.47 in run 1). The closest paths are the credit register to its pin (+3.0 ps; the
register is placed away from the south-edge pin) and the message-length compare from the buffer
(clk_core) into the field registers (lane_h), +28 ps through 13 cells::

     3.0   4  u_control.wr_credit (lane_h) -> wr_credit
    28.3  13  u_buffer.slot_length[1] (clk_core) -> u_extract.u_price_field.zero_q
     6.2   6  reset_credit (lane_q) -> rec_valid

Not run: hold, clock tree, routing. The abstract written from this database (``make lane-abstract``)
models the lane's clock tree as an ideal 300 ps, so the top's figures that rest on it are estimates.
