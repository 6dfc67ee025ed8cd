Run 25: the published ingest pin order, lane assertions in shift, top hand-off views
==================================================================================

Run 25 lays both levels out again from an empty build folder at commit 9cc4fdc and later. Three
faults led to it.

- The top's south edge placed the ingest pins as ``in_valid``, ``in_ready``, ``in_data``,
  ``in_bytes``, ``in_feed``, ``in_sop``, ``in_eop``, against the interface's published order
  (``in_sop``, ``in_eop``, ``in_feed`` and ``in_bytes`` before ``in_data``). ``pin_order.tcl`` was
  written apart from the interface and nothing compared the two. It now lists the published
  order, and ``scripts/check_pin_order.tcl`` reads the interface's table and compares it with
  the placed pins. In CI it runs on the top's floorplan built on the placed lane's abstract.
- The lane's ``credit_overflow`` assertion fired at the first ``scan_clk`` edge of a scan test
  that began with 15 credits outstanding and ``rec_credit`` high. The four lane checks now hold
  off from the first shift edge until their reset, and the bench's ``reset_n`` run ends with
  such a scan test.
- The top's final stage wrote no LEF, Liberty or SDC of its own, and the committed SDCs count
  the port budgets from a register that ``at_mean_arrival`` picks in the layout.

Checks on their bad inputs
--------------------------

The pin-order check on the floorplan of the old order::

  pin order: FAIL south pin 3 from the west is in_data[0], published in_sop
  pin order: FAIL 139 of 1949 south pins out of the published order

and on the new order::

  pin order: 1949 south pins in the published order of 8 rows

The bench's ``reset_n`` run on the RTL before the assertion change::

  %Error: lane_record.sv:214: Assertion failed in lakeshore_mdp_tb.dut.u_lane_0.u_record.credit_overflow:
  lane record: more than 15 credits outstanding

and after it: all 12 runs pass, with 512 beats and 1,024 records in 512 cycles after the scan
test. Both levels' synthesised netlists are byte-identical before and after (``cmp``).

The hand-off SDC writer was tried on the top's clock-tree database of a trial built on the
placed lane's abstract in ``build/top_ci`` (no parasitics, so the figures are not the layout's).
Its first version moved each budget by the mean of the reference register's early and late
arrival and kept clk_h's source latency. The comparison of port slacks under the project's SDC
and the hand-off SDC failed::

  func SS   largest difference -135.94 ps (AXI, clk_h); clk_core ports 19.1 ps
  func FF   largest difference 87.36 ps
  shift SS  largest difference 22.48 ps

Timing takes a max path's budget from the reference pin's late arrival, a min path's from its
early one, and adds a generated clock's own source latency to every delay on that clock. With
those three taken into account::

  func SS   2,140 ports compared, largest difference 0.07 ps
  shift SS  2,140 ports compared, largest difference -0.03 ps
  func FF   2,137 ports compared, largest difference 0.06 ps
  shift FF  2,137 ports compared, largest difference 0.05 ps

Lane
----

``make lane`` from the empty folder took 3 h 14 min (detailed route 39 min, the six ECO rounds
2 h 14 min). ``signoff run signoff/mdp_lane.toml -j 4 --record``: **SIGNOFF PASS**, 26 checks
passed, setup +11.1 ps and hold +4.3 ps, the same figures as run 17, and ``runs/signoff.csv``
unchanged.

Top
---

The top's stages started from the lane's final views under ``make signoff``. Placement, the
trees and their balancing took about 7 minutes, global route 13 minutes (overflow 0; slack at SS
on placement parasitics -263.6 ps on clk_core, on the write bus into the outer bus stops), and
the detailed route 46 minutes to 0 violations. The ECO rounds' own reports, read as they came::

  round 9   setup at SS  +8.6 ps before repair, +10.2 ps after
  round 10  hold, worst of SS and FF  -16.6 ps before repair, +10.0 ps after
  round 11  shift-mode input hold  +3.8 ps before, +14.9 ps after
  round 12  the whole top routed again: 49 minutes, 0 violations
  round 13  clk_core setup -204.0 ps on round 12's extracted wires (270 endpoints)
  round 16  setup at SS -181.8 ps before repair, -33.0 ps after

These are the rounds' own sessions, not sign-off. Rounds 17 to 22, the final stage, the GDS and
the hand-off views then ran. On this layout each hand-off SDC times every port as the project's
SDC does::

  func SS   2,140 ports compared, largest difference -0.05 ps
  shift SS  2,140 ports compared, largest difference 0.05 ps
  func FF   2,137 ports compared, largest difference -0.06 ps
  shift FF  2,137 ports compared, largest difference -0.04 ps

The top's sign-off had not run when this record was written.

Round 22's hold pass with launch registers
------------------------------------------

Commit 548d5fe let round 22's hold pass slow each miss's launch register to RVT. In run 25 it
took the clock generator's registers (``u_clock_gen.phase_zero`` for ``clk_phase``,
``u_clock_gen.phase[1]`` for ``step``) among 58 cells. Before its swaps the round read setup at
SS -156.7 ps, -61.5 ps after its setup passes, and its hold lists held 42 functional misses at FF
(the worst -69.9 ps at ``u_store_3.lookup_ready``, then the ``write_beat`` inputs near -65 ps) and
50 in shift mode, far more than run 24's. After the hold pass the round's session read setup at
SS -1,395.7 ps. That figure is not the layout's: sign-off of the same layout (below) reads
-61.5 ps, the round's figure before its hold pass. Where the session's figure comes from has not
been traced. The change is reverted all the same, since the clock generator's registers launch
clocks as well as data and a hold pass must not slow them.

Top sign-off
------------

``signoff run signoff/lakeshore_mdp.toml -j 8`` on run 25's top as built (with 548d5fe's round 22),
not recorded: **SIGNOFF FAIL**, failing slack, clocks and the record, with electrical open.

- Setup at SS, functional: -61.5 ps on 49 endpoints, the framer's slot grant
  (``u_framer.skid_valid`` to ``u_slot_grant.lookup_key``). Output setup: ``in_ready`` -19.3 ps
  from ``u_reset_align.held``, not on the pending list.
- Hold at FF, functional: -62.5 ps on 40 endpoints. ``u_store_1``, ``u_store_3`` and
  ``u_store_2.lookup_ready`` (clk_h to clk_core) -62.5, -59.5 and -27.0 ps; 25 ``write_beat``
  inputs near -60 ps; the framer's table_enable, protocol and header registers -34 to -17 ps;
  ``u_reset_delay.stages`` -27.5 ps; ``u_clock_gen.sync`` -18.4 ps; ``clk_phase`` -11.0 ps;
  ``step`` -6.6 ps. At TT -8.6 ps on 15 endpoints. Shift mode: -76.0 ps on 44 at FF, -26.7 ps on
  27 at TT. Output hold: ``clk_phase`` -11.0 ps at FF, and -0.4 ps in shift mode at FF.
- ``lookup_ready``: the launch register on clk_h is clocked at 0.48 ns and the capture register on
  clk_core at 0.67 ns at FF, 190 ps apart, and the D pin keeps only 10 to 24 ps of setup at SS.
  Its input passes through a four-input AND whose other inputs each bring a short path: round 21
  padded input C in its first iteration and a gate behind another input in its second, and
  sign-off found the path through input B.
- ``write_beat``: the inputs' registers hang on a register-tree branch of long wires clocked about
  200 ps after the reference register of the input budget at FF (``u_write_bus.u_bus_stop_0.wr_data[71]``,
  599.3 ps), so the shortest input paths miss hold in both modes and have no setup room for pads.
- Slew: 20 pins over 320 ps at SS (worst ``place20208/A`` at 410 ps), 15 at TT and at FF. Port skew:
  clk_core 837.4 ps at SS, scan_clk 826.7 ps. The pending row for clock pin slew at TT covered
  nothing, which fails the clocks check.
- Record: cell area 6,147.2 um2 against the recorded 5,857.3 um2, hold -76.0 ps against -13.0 ps.
- ``make checks`` flat timing: functional setup at SS -115.0 ps, hold at FF -75.8 ps.

Run 26 ran round 22 again on run 25's round 21 with the launch registers left alone. Its round
report read setup at SS -156.7 ps before the swaps and -61.5 ps after them; the hold pass listed 42
functional and 50 shift-mode misses and slowed 43 cells to RVT, and the session then read
-2,663.8 ps, whose worst listed endpoint was -61.5 ps (``u_framer.skid_valid`` to
``u_slot_grant.lookup_key[26]``). Its hand-off views were being written when the build machine was
replaced, and the build folder was lost with it; run 26 has no sign-off.
