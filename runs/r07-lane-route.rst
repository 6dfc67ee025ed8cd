Run 7: lane routing, ECO and hand-off
=====================================

Lane at commit a668d98, from the same placed database as runs 4 and 6 (the flow is deterministic
at 4 threads and gave the same 24,075 placed cells and the same trees). Global route and its repair
ran on 4 threads, detailed route and the ECO on 8.

Run 6 had stopped in the second pass of detailed route. This time the stages were split, so that
global route, detailed route and the ECO each restart from their own database, and the rows were
filled before detailed routing, since decap cells placed after it can break spacing to the wires.
Global route again had no overflow (M2 60.3%, M3 65.3%, M4 43.8%, M5 44.1%, M6 19.9% used), and two
rounds of repair left setup at +6.3 ps (clk_core), +8.0 ps (lane_h) and +16.2 ps (lane_q).

Detailed route converged. The first pass again left about 21,000 violations, mostly end-of-line
keep-outs on M2 and M3 where cells' pins crowd the tracks, and the passes after it cleared them::

  pass           0       1      2     3    4    5    6    7    8
  violations  21,127   7,296  6,765  472   44    8    7    7    0

The nine passes took 95 minutes. On parasitics extracted from the routed layout, setup read
-22.5 ps on lane_h over 12 endpoints (TNS -151.4 ps), with clk_core at +10.4 ps and lane_q at
+23.5 ps. The ECO stage read a SPEF written in a session of its own (extraction drops the router's
patches), resized 13 cells (9 of them to a faster threshold voltage) and found no hold miss:

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core WNS (ps)
     - lane_h WNS (ps)
     - lane_q WNS (ps)
     - hold
   * - global route, after repair
     - +6.3
     - +8.0
     - +16.2
     - met
   * - routed, extracted
     - +10.4
     - -22.5
     - +23.5
     - met
   * - ECO, extracted before rerouting
     - 
     - +3.2
     - 
     - met

The ECO rerouted the 53 nets of the changed cells to zero violations. The final stage removed the
four scan_out port buffers that the stitch had left on the RTL's constant, filled the last gaps and
wrote the database, netlist, SPEF, GDS (165 cells, 34 s) and the views at SS, TT and FF.

Sign-off
--------

The first full ``signoff run`` (commit 9c73d49) passed 21 checks. It failed six:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - 80 unread inputs, bits 31:12 of each template descriptor
     - listed under ``[[allow]]``: the interface reserves them and the store carries them whole
   * - crossings
     - 30,363 crossings among clk_core, lane_h and lane_q
     - listed as related clocks: one clock and its /2 and /4, timed together
   * - gatesim
     - rec_valid and the AXI readies high under rst_n from one random start of three
     - the testbench drove rst_n low at time zero, so the asynchronous resets saw no edge when the
       simulator started it at zero; it now starts released and falls an eighth of a period later
   * - slack
     - setup -4.6 ps (1 endpoint), hold -1.0 ps (scan_in to SI, shift, FF)
     - a second ECO with margins
   * - electrical
     - 72 pins over the 320 ps slew limit, worst 374 ps
     - slew repair in the ECO
   * - record
     - no row in runs/signoff.csv
     - run with ``--record``

The second ECO round repaired slew with a 10 ps margin, and setup and hold with 10 ps each (173
cells, 139 of them hold buffers, 378 nets rerouted, 0 violations). The second full run (commit
e01ffa8 with the allow list, related clocks and testbench fix) passed 24 checks, gatesim 24 of 24
among them, and failed two::

  FAIL  electrical   slew/func/SS: 43 pins over; worst _45659_/B2 0.5525 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.050887 ns; 13 of 5174 endpoints miss, by 0.289 ns in all

The round had repaired on the SPEF of the layout before it, so the 378 nets that it rerouted kept
their old parasitics and came out longer. A SPEF extracted from the round's own result gave exactly
sign-off's -50.9 ps, and a third round on it (round 2 of the ECO stage, which now extracts from the
round before) resized 14 cells and added 4 buffers for slew, bringing setup to +11.3 ps on that
SPEF before rerouting its 42 nets.

Figures of the second run: 25,527 synthesised cells, 3,244 um2 of cells in 6,170 um2 of core,
248,871 um of wire, 5.38 mW on the workload, static drop within 1%, DRC clean on the flow's deck
(stock markers aside), LVS traced clean, mutants 26 of 30 and 18 of 20 control.

The third full run (commit 668a327, on the second ECO round's layout, 25,001 cells) passed 25
checks. Setup is +9.9 ps and hold +3.5 ps at every corner and mode, and only slew still fails::

  FAIL  electrical   slew/func/SS: 26 pins over; worst _40935_/B2 0.3629 ns (at most 0.32)
                     slew/func/TT and FF: 10 and 8 pins over; worst _44164_/A1 0.3401 ns

The pins are far loads of the extractors' select nets, such as ``net1837``, whose BUFx6f drives 21
AO32 and AO221 inputs across the extract region. The ECO's slew repair reads the driver within
the limit, so it never acts on them (the same pin stood at 341 ps in the first run). The next round
needs those nets split by load position rather than a tighter margin.
