Run 10: lane slew ECO and sign-off
==================================

Lane at the layout of run 7 (routed, two ECO rounds), with two more ECO rounds on the extracted
parasitics, then the final stage, GDS, views and a full ``signoff run --record``. 8 threads for
the ECO rounds' detailed route, 4 elsewhere.

Cause
-----

Run 7's sign-off failed only slew: 26 pins over the 320 ps limit at SS (worst 363 ps), all far
loads of the extractors' long select nets (net1837, for example, is a BUFx6f with 21 loads and
about 200 vias). The ECO's ``repair_design`` estimates each net's wires itself, reads these drivers
within the limit and leaves them alone.

Fix
---

Rounds 3 and onward (``flow/lane/eco_slew.tcl``) read the SPEF of the round before at SS, TT and
FF and take every load pin over 288 ps, the limit less 10%. A net's driver is upsized to BUFx12f
where every load and the driver's own input then read under 80% of the limit. Otherwise the loads
whose slew lies above the midpoint between the driver's and the worst load's go behind a new
BUFx6f at their centroid. Unchanged cells stay locked, and only the changed nets are routed again.

.. list-table::
   :header-rows: 1

   * - round
     - nets found
     - edits
     - nets routed again
     - detailed route
   * - 3
     - 11
     - 10 buffers, one driver upsized
     - 22
     - 2,625 violations after the first pass, 0 at the end, 57 min
   * - 4
     - 2
     - one buffer (35 of net1713's 50 loads), one driver upsized
     - 4
     - 0 at the end, 45 min

Round 3's detailed route moved parts of net1713, a 50-load net that it had not touched. Its
resistance went from 7,495 to 8,188 ohm, and sign-off read 21 pins over the limit there (worst
340 ps), so round 4 repeats the round on it.

Result
------

The full sign-off run after round 4 gave ``SIGNOFF PASS mdp_lane: 26 passed``, recorded in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - item
     - run 7
     - run 10
   * - slew at SS (limit 320 ps)
     - 26 pins over, worst 363 ps
     - 0 over, worst 287.8 ps
   * - setup, func SS
     - +9.9 ps
     - +6.0 ps
   * - hold, worst (shift FF)
     - +3.5 ps
     - +3.5 ps
   * - power on the workload
     - 5.38 mW
     - 5.38 mW
   * - cell area
     - 3,244.8 um²
     - 3,246.7 um²

Setup lost 3.9 ps on a path through none of the edited nets, most likely from the router moving
neighbouring wires. Hold at FF stays thin: 701 endpoints are within 15 ps, and flat timing at the
top has read hold inside a block 4 to 6 ps worse than the block alone. No more hold margin was
added, because it would cost another round of this size.
