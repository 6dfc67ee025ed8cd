Run 16: the top's ECO rounds with one detailed route
====================================================

The build folder of run 15 was lost with its machine again, with the top in its first ECO round,
so every level is built once more from a clean checkout. Run 15 showed that the top's ECO stage
could not finish in a session: the top was routed clean 3 hours 40 minutes after the start
(lane 2 hours 10 minutes, top synthesis to detailed route 1 hour), and its eleven ECO rounds
held five detailed routes of the whole top, each of 30 to 140 minutes (run 12's round 3 took
139), and the sign-off run takes about 50 minutes.

Changes from run 15 (commits d33e493 and 9dbb68b)
--------------------------------------------------

* Rounds 1 and 3 leave the nets they change without wires, as rounds 7 to 10 already did, and
  the routing rounds 4 and 6 are gone. The round numbers are kept; the rounds run in the order
  1, 2, 3, 5, 7, 8, 9, 10, 11, 12, each on the parasitics extracted from the round before.
* Every round reads the placement estimate for every net and the extracted SPEF over it
  (``flow/top/eco_parasitics.tcl``). A net left without wires is not in the SPEF and keeps its
  estimate. Before, such a net counted its pins' capacitance alone: in a probe on the routed lane
  with one buffer-driven net of ten loads cut open, its loads read a slew of 32 ps on the SPEF
  alone and 119 ps with the estimate, and the routed nets kept the SPEF's values.
* Round 11 (new, ``flow/top/eco_shift_inputs.tcl``) pads the shift-mode hold misses on paths from
  the functional inputs. Every other round runs on the functional constraints, so none repaired
  them (run 14, round 10's session: -48.4 ps at SS on the AXI inputs). A session of its own
  writes the functional setup slack at SS of every cell input in the inputs' fan-out; each miss
  is then padded at the pin of its path nearest the input whose functional setup slack can take
  the pad.
* Round 12 is the former round 11, the routing round, now routing the changes of every round.
* The top's two detailed routes (the first route and round 12) run on 12 threads instead of 8:
  they run alone on the machine's 15 cores.

The lane's scripts are those of run 15.

Lane
----

Stage times on this machine (15 cores; the stamps' times)::

  (to be filled in)

Top
---

(to be filled in)
