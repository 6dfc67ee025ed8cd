Run 5: top placement after the framer and lane fixes
====================================================

Top at commit 335340d, with the lane abstract of run 4 (``make top``), SS, ideal clocks, 4 threads.
Between run 2 and this one the top flow was brought up over several runs whose worst clk_core path
moved from -100.9 ps to -3.1 ps as the framer changed; the last of those missed on the lane 7
``wr_credit`` wire to the framer. With the skid register and the credit register in the lane every
clock meets:

.. list-table::
   :header-rows: 1

   * - clock
     - run 2 WNS (ps)
     - run 5 WNS (ps)
   * - clk_core
     - -100.9
     - +4.1
   * - clk_h
     - +8.3
     - +109.6
   * - lane_h_0 to 7 (worst)
     - +331.3
     - +248.1
   * - lane_q_0 to 7 (worst)
     - -1679.3
     - +169.1

The worst clk_core paths are now spread over the framer's input and grant stages and the reset::

     4.1  11  u_fifo.head_beat[133] -> u_framer.table_header[0]
     5.6   8  u_reset_align.held -> u_framer.u_counters.feed_drops[212]
     7.3  15  u_framer.skid_valid -> u_framer.u_slot_grant.lookup_key[4]
     8.2   3  u_lane_7/wr_credit (lane_h_7) -> u_framer.u_slot_grant.credit_sample[7]
     9.1   9  u_reset_align.held -> in_ready

Placed cells: 33,384 (27.4k from synthesis, the rest port, repair and repeater buffers, about 2,500 of
them repeaters on the record nets that the field-by-field pin order spreads along the south edge).
Utilization of the core with lanes and SRAMs is 44.5%, SLVT 4.3%. The die is 632.45 x 227.07 um (2.79:1), narrower than the planned 684 um because the lanes came out 65.29 um wide; it keeps the 12 um channels.

The layout picture shows the framer's counters placed in the north band beside the AXI slave, with a
column of framer cells in the channel between lanes 2 and 3. The specification routes the
configuration and counter bus along the north band and down the west end; the next floorplan should
hold the framer's counters in the south band to follow it.

Not run: hold (the ``u_lane_N/scan_in`` pins show -237 ps of hold at placement, which hold repair after
the tree must fix), the clock trees, routing, IR drop, crossing match.
