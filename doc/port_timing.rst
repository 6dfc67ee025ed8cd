.. Written by flow/top/port_timing_table.tcl from the hand-off latency files of run 27 (flow of commit c5dc68c; sign-off recorded at commit 7846673: SIGNOFF FAIL);
   regenerate with make port-timing-table, do not edit.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 10 22 10 10

   * - ports
     - clock
     - budget
     - max / min (ps)
     - counts from
     - latency, SS late (ps)
     - latency, FF early (ps)
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_feed``, ``in_bytes``, ``in_data``
     - clk_core
     - input delay
     - 320 / 0
     - the clk_core reference register
     - 1145.8
     - 685.6
   * - ``in_ready``
     - clk_core
     - output delay
     - 320 / 0
     - the clk_core reference register
     - 1145.8
     - 685.6
   * - ``clk_phase``
     - clk_core
     - output delay
     - 320 / 0
     - the clk_core reference register
     - 1145.8
     - 685.6
   * - lane 0's record fields and ``rec_valid[0]``
     - lane_q_0
     - output delay
     - 1600 / 0
     - lane_q_0's source, its divider's clock mux
     - 897.1
     - 495.6
   * - ``rec_credit[0]``
     - lane_q_0
     - input delay
     - 1600 / 0
     - lane_q_0's source, its divider's clock mux
     - 897.1
     - 495.6
   * - lane 1's record fields and ``rec_valid[1]``
     - lane_q_1
     - output delay
     - 1600 / 0
     - lane_q_1's source, its divider's clock mux
     - 945.3
     - 523.0
   * - ``rec_credit[1]``
     - lane_q_1
     - input delay
     - 1600 / 0
     - lane_q_1's source, its divider's clock mux
     - 945.3
     - 523.0
   * - lane 2's record fields and ``rec_valid[2]``
     - lane_q_2
     - output delay
     - 1600 / 0
     - lane_q_2's source, its divider's clock mux
     - 951.0
     - 537.1
   * - ``rec_credit[2]``
     - lane_q_2
     - input delay
     - 1600 / 0
     - lane_q_2's source, its divider's clock mux
     - 951.0
     - 537.1
   * - lane 3's record fields and ``rec_valid[3]``
     - lane_q_3
     - output delay
     - 1600 / 0
     - lane_q_3's source, its divider's clock mux
     - 990.8
     - 556.3
   * - ``rec_credit[3]``
     - lane_q_3
     - input delay
     - 1600 / 0
     - lane_q_3's source, its divider's clock mux
     - 990.8
     - 556.3
   * - lane 4's record fields and ``rec_valid[4]``
     - lane_q_4
     - output delay
     - 1600 / 0
     - lane_q_4's source, its divider's clock mux
     - 870.6
     - 476.5
   * - ``rec_credit[4]``
     - lane_q_4
     - input delay
     - 1600 / 0
     - lane_q_4's source, its divider's clock mux
     - 870.6
     - 476.5
   * - lane 5's record fields and ``rec_valid[5]``
     - lane_q_5
     - output delay
     - 1600 / 0
     - lane_q_5's source, its divider's clock mux
     - 890.2
     - 481.4
   * - ``rec_credit[5]``
     - lane_q_5
     - input delay
     - 1600 / 0
     - lane_q_5's source, its divider's clock mux
     - 890.2
     - 481.4
   * - lane 6's record fields and ``rec_valid[6]``
     - lane_q_6
     - output delay
     - 1600 / 0
     - lane_q_6's source, its divider's clock mux
     - 908.7
     - 510.3
   * - ``rec_credit[6]``
     - lane_q_6
     - input delay
     - 1600 / 0
     - lane_q_6's source, its divider's clock mux
     - 908.7
     - 510.3
   * - lane 7's record fields and ``rec_valid[7]``
     - lane_q_7
     - output delay
     - 1600 / 0
     - lane_q_7's source, its divider's clock mux
     - 915.6
     - 498.0
   * - ``rec_credit[7]``
     - lane_q_7
     - input delay
     - 1600 / 0
     - lane_q_7's source, its divider's clock mux
     - 915.6
     - 498.0
   * - AXI4-Lite inputs
     - clk_h
     - input delay
     - 880 / 0
     - the clk_h reference register
     - 995.8
     - 523.1
   * - AXI4-Lite outputs
     - clk_h
     - output delay
     - 880 / 0
     - the clk_h reference register
     - 995.8
     - 523.1
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` (functional mode)
     - clk_core
     - input delay
     - 80 / 0
     - the clk_core reference register
     - 1145.8
     - 685.6
   * - ``scan_out`` (functional mode)
     - clk_core
     - output delay
     - 80 / 0
     - the clk_core reference register
     - 1145.8
     - 685.6
   * - ``rst_n``, ``rst_core_n``, ``rst_cfg_n``
     - clk_core
     - input delay
     - 80 / 0
     - the ``clk_core`` pin
     - 0.0
     - 0.0
   * - ``scan_mode``, ``scan_en``, ``scan_in`` (shift mode)
     - scan_clk
     - input delay
     - 3000 / 0
     - the scan_clk reference register
     - 1162.5
     - 686.9
   * - ``scan_out`` (shift mode)
     - scan_clk
     - output delay
     - 3000 / 0
     - the scan_clk reference register
     - 1162.5
     - 686.9
   * - functional inputs (shift mode)
     - scan_clk
     - input delay
     - 3000 / 0
     - the scan_clk reference register
     - 1162.5
     - 686.9
   * - functional outputs (shift mode)
     - scan_clk
     - output delay
     - 3000 / 0
     - the scan_clk reference register
     - 1162.5
     - 686.9

In this layout the reference register of a clock is the one nearest that clock's mean arrival
over the top's registers at the corner, and the points are:

- clk_core: ``u_framer.skid[60]$_DFF_P_/CLK`` at SS, ``u_framer.framed[103]$_DFFE_PP_/CLK`` at FF
- clk_h: ``u_axi.axi_rdata[4]$_SDFFE_PP0P_/CLK`` at SS, ``u_axi.u_registers.tpl_write_data[92]$_SDFFE_PP0P_/CLK`` at FF
- scan_clk: ``u_ingest.write_beat[58]$_DFF_P_/CLK`` at SS, ``u_crossbar.bus_data[328]$_DFF_P_/CLK`` at FF
- lane_q_0: ``u_divider_0.u_lane_q_mux.u_cell/Y``
- lane_q_1: ``u_divider_1.u_lane_q_mux.u_cell/Y``
- lane_q_2: ``u_divider_2.u_lane_q_mux.u_cell/Y``
- lane_q_3: ``u_divider_3.u_lane_q_mux.u_cell/Y``
- lane_q_4: ``u_divider_4.u_lane_q_mux.u_cell/Y``
- lane_q_5: ``u_divider_5.u_lane_q_mux.u_cell/Y``
- lane_q_6: ``u_divider_6.u_lane_q_mux.u_cell/Y``
- lane_q_7: ``u_divider_7.u_lane_q_mux.u_cell/Y``
