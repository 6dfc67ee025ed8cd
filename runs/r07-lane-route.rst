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

The ECO rerouted the 53 nets of the changed cells. Its figures after that route, the final
stage, the GDS, the views and the sign-off run are below.
