Runs 18 to 21: repair rounds on the routed wires, routed into the kept wires
=============================================================================

Run 17 routed the whole top twice, and every repair round before each route measured the nets it
changed without wires. Its sign-off read setup at -139.1 ps and hold at -81.5 ps (FF), against
-90.9 ps and -18.8 ps in the rounds' own sessions. These runs add two rounds after the last full
route. Round 21 repairs hold and slew on round 20's extraction and routes its changes into the
kept wires in its own session. Round 22 swaps cells on the setup misses' paths to SLVT, which
changes no wire. The lane, rounds 1 to 20 and their databases are run 17's, and the stamps of rounds 12 and 20
were renewed without running them (make ran with a stand-in for openroad that did nothing for
those two rounds and failed for any other stage), since commit 96c5e28 had changed only comments
in their script. Times are from this
machine's clock on 2026-12-23.

The routing that keeps the wires
--------------------------------

Round 21 opens the incremental global route (``global_route -start_incremental``) before its
first edit, so that every net it touches is guided again when it closes it. New and resized
cells are legalised with every other cell locked, and the wires of the nets on their pins are
removed. The detailed router then runs on a database that keeps all other wires. In run 17 the
same router, given 5,023 nets that earlier sessions had left open, stopped in its third pass on
DRT-1231 at an unchanged pin. Here it started from about 1,900 violations and ended at zero::

  run 18   1,858 open nets, all guided; 1,924, 324, 300, 13, 0 violations; 1,833 s
  run 19   1,968 open nets, all guided; 1,889, 305, 288, 17, 0 violations; 1,913 s
           (pass 0 took 14 minutes, as a full route's does)
  run 20   1,899 open nets, all guided; 2,006, 305, 300, 14, 0 violations; 1,638 s

No DRT-1231 stopped any of these routes. Whether pass 0 keeps the old wires or routes them again
on their old guides was not traced; the wire length moved by 0.05% (1,171,658 um in run 17,
1,172,377 um in run 20). The script still removes the wires of a net named by DRT-1231
and starts again, up to four times, and lists the pin beside its output.

Round 22 swaps a cell only to its SLVT twin. In the kit's LEF the L, R and SL macros of each of
the 212 cells differ in their implant layers alone (compared macro by macro with the suffix
removed), so no pin or wire moves and the round writes no route.

Run 18 (commit 0562da6)
-----------------------

Round 21 padded the endpoint pins of two lists: the shift-mode hold misses at SS and FF (497
endpoints under 10 ps) and the functional misses at FF whose path a divided clock launches or
captures, with clk_phase (47). Each list comes from a session of its own, since a session with
SS and FF loaded gives a divided clock the slow latency up to its divider at FF. It then ran
``repair_design`` and hold repair at SS and FF::

  pads                 1,181; 111 endpoints short because setup at SS at the pin would
                       fall under 20 ps (the framer counters' D pins in shift mode, the
                       store's lookup_ready, u_ingest.write_beat)
  repair_design        47 slew misses, 17 buffers, 3 cells resized
  hold repair          -81.5 ps before, -0.7 ps after (SS and FF), 140 buffers

Round 22 read setup at SS at -229.8 ps before its swaps. Hold repair had padded
u_clock_gen.sync's D pin, whose setup at SS on the reset path was -16.7 ps, and taken it to
-229.8 ps. The swaps took the worst to -79.6 ps: 1,141 cells, 360 left alone for their hold
slack, SLVT share 7.9% to 10.4%.

``signoff run signoff/lakeshore_mdp.toml -j 8 --record --out build/signoff/lakeshore_mdp_r18``:
**SIGNOFF OPEN**, 26 checks passed, slack, clocks and electrical open under their pending rows::

  setup/func/SS          -79.6 ps, 74 endpoints, in_data[106] to u_ingest.write_beat[106]/D
                         (run 17: -139.1 ps, 303)
  hold/func/FF           -41.9 ps, 12 endpoints, u_clock_gen.phase[1] to step/D (run 17: -81.5 ps, 192)
  hold/func/TT           -7.0 ps, 1 endpoint (run 17: -55.5 ps)
  output_hold clk_phase  -0.7 ps at FF (run 17: -85.0 ps)
  hold/shift/FF          -16.9 ps, 13 endpoints (run 17: -89.2 ps, 274)
  output_hold/shift      none (run 17: 40 ports at FF)
  slew/func/SS           61 pins, worst 427.0 ps (run 17: 94, 448.9 ps)
  clock pin slew, port skew, IR drop as in run 17
  power                  157.3 mW; cells 46,849

Run 19 (commit ee76791)
-----------------------

Two changes to round 21. The functional list now holds every miss at FF alone, and each list
line carries the cell inputs along the worst hold path, so that a pad can go further back where
the endpoint pin has no setup slack. Hold repair leaves out the endpoints whose setup at SS is
under 20 ps (9 of them), so that it can't do to them what it did to sync. Its first try stopped
on a segmentation fault: an exception made while the path list was read left the list's entries
dangling. The endpoints are now collected first::

  lists                shift 497, functional 454 endpoints under 10 ps
  pads                 1,301; 72 endpoints short, most the shift-mode input paths into
                       u_ingest.write_beat, which have no setup to spare
  hold repair          -42.3 ps before, +10.0 ps after, 102 buffers
  round 22             setup at SS -135.2 ps before the swaps, -79.5 ps after, 1,071 cells

Each endpoint's pads went at the first input back along its worst path with setup to spare for
the whole need. For clk_phase that was the reset branch (_36634_/B), where 86.8 ps went, and the
phase_zero path was left untouched.

``signoff run ... --out build/signoff/lakeshore_mdp_r19``: **SIGNOFF OPEN**, 26 checks passed::

  setup/func/SS          -79.5 ps, 74 endpoints (the same paths)
  hold/func/FF           -28.7 ps, 19 endpoints, u_store_1.read_pointer[0] to lookup_ready/D
  hold/func/TT and SS    pass
  output_hold clk_phase  -57.8 ps at FF, -49.7 ps at FF in shift mode (phase_zero)
  hold/shift/FF          -42.3 ps, 14 endpoints, u_store_1.read_pointer[0] to lookup_ready/D
  slew/func/SS           53 pins, worst 427.0 ps
  clock pin slew, port skew, IR drop as in run 17; cells 46,970

``make checks`` on run 19's views: flat setup at SS -99.6 ps over 1,145 endpoints, flat hold at
FF -44.4 ps (111 endpoints) and in shift mode at FF -42.3 ps (257); insertion, cell count and the
rest as in run 17; the scan_mode window passes.

Run 20 (commit 288ee88)
-----------------------

Round 21 now pads each miss from its endpoint pin back along its worst path, each pin taking pads
while its setup at SS keeps 20 ps, so that a pad goes where every path into the endpoint passes
before it goes on one branch. Its first try was killed by the kernel for memory in its detailed
route (27 GB), while run 19's sign-off and ``make checks`` ran beside it; the round was run again
alone::

  lists                shift 497, functional 454 endpoints under 10 ps
  pads                 1,315; 62 endpoints short
  hold repair          -25.2 ps before, +7.0 ps after, 9 endpoints left out for their setup
  detailed route       1,899 open nets, all guided; 2,006, 305, 300, 14, 0 violations; 1,638 s
  round 22             setup at SS -134.6 ps before the swaps, -79.9 ps after, 1,099 cells,
                       SLVT share 10.3%

``signoff run ... --out build/signoff/lakeshore_mdp_r20`` at commit 288ee88: **SIGNOFF OPEN**, 26
checks passed, slack, clocks and electrical open under their pending rows::

  setup/func/SS          -79.9 ps, 73 endpoints, in_data[106] to u_ingest.write_beat[106]/D
  output_setup clk_phase -0.06 ps at SS (round 21 read 20 ps left in its session)
  hold/func/FF           -42.8 ps, 17 endpoints, u_clock_gen.phase[0] to step/D; the others
                         into sync and from u_reset_clock.stage_delayed into lane dividers 2 to 5
  hold/func/TT and SS    pass
  output_hold clk_phase  -0.4 ps at FF; none in shift mode
  hold/shift/FF          -13.0 ps, 13 endpoints, in_data[20] to u_ingest.write_beat[20]/D
  hold/shift/TT and SS   pass; no shift-mode output hold miss
  slew/func/SS           53 pins, worst 427.0 ps at place19729/A
  clock pin slew         115.2 ps at TT on 3 pins; port skew clk_core 786.9 ps
  IR drop                VDD 1.77%, VSS 1.71%
  power                  157.3 mW; cells 46,928; 1,172,377 um of wire

``make checks`` on the same views::

  flat func SS           setup -99.5 ps over 1,151 endpoints, hold -2.3 ps over 3
  flat func FF           hold -42.8 ps over 108 endpoints
  flat shift SS / FF     hold -11.4 ps over 18 / -23.7 ps over 254
  insertion, clk_core    934.4 to 982.2 ps (lane means) against 595 ps
  crossings              as in run 17 within 2 ps (clk_core to clk_h at the top +163.2 ps)
  scan_mode window       passes, at least 550.9 ps to spare at SS and 1,115.0 ps at FF
  cells                  46,928 against 30,000; SLVT 10.2%

``make simchecks``: every check passes, the new timed divider phase simulation among them (SS:
lane clocks 0.733 to 0.791 ns after the clk_core pin; FF: 0.435 to 0.493 ns), and its self-test
with a 0.4 ns wait fails as it must (103 misses).

Run 21 (commit b172f36)
-----------------------

Round 22 also reads the pins over the slew limit at SS once its setup passes are done, and swaps
their nets' LVT and RVT drivers to SLVT under the same hold guard: 53 pins, 22 drivers swapped,
33 pins left in its session. Round 21 did not run again. Sign-off
(``--out build/signoff/lakeshore_mdp_r21``): **SIGNOFF OPEN**, 26 checks passed, every timing
figure as in run 20, slew at SS 33 pins (worst 427.0 ps at place19729/A, whose driver is a
BUFx6f SLVT already), 26 at TT and 24 at FF, SLVT share 10.3%, 157.3 mW. ``make checks`` and
``make simchecks`` on run 21's views give run 20's figures.

The three runs side by side (sign-off, worst and endpoint count)::

                         run 17          run 18          run 19          run 20/21
  setup SS               -139.1 / 303    -79.6 / 74      -79.5 / 74      -79.9 / 73
  hold FF                -81.5 / 192     -41.9 / 12      -28.7 / 19      -42.8 / 17
  hold TT                -55.5           -7.0            pass            pass
  clk_phase output hold  -85.0           -0.7            -57.8           -0.4
  shift hold FF          -89.2 / 274     -16.9 / 13      -42.3 / 14      -13.0 / 13
  shift output hold      -50.2 / 40      pass            -49.7 / 1       pass
  slew pins at SS        94              61              53              53 / 33
  cells                  45,622          46,849          46,970          46,928

What is left
------------

* The worst setup paths are the functional inputs into u_ingest.write_beat. Their shift-mode
  hold pads take the setup, and their registers sit off the mean that the port budgets count
  from (clk_core port skew 786.9 ps). Balancing the port registers to the mean would serve both.
* The hold misses at FF are all in the clock generator and the lane dividers, on the tree's early
  branches, with no setup left on their paths for pads.
* clk_phase stands within a picosecond of both limits.
* 33 slew misses on the write bus's long nets and the three clock pins are left; round 21's
  ``repair_design`` reads fewer misses in its session than sign-off does, and the worst nets
  have SLVT drivers.
* Round 21 reads setup at -316.4 ps in its own session after its edits, in all three runs, while
  round 22 reads -134.6 ps once the changes are routed and extracted. A net that the edits split
  keeps its old parasitics in that session; the figure was not traced further.
