Runs 22 to 24: threshold-voltage swaps checked for hold one at a time, and a second pad pass
============================================================================================

Run 21's sign-off read hold at FF at -42.8 ps on 17 endpoints, in the clock generator and the
lane dividers, and the rounds' own reports had called those endpoints padded. These runs trace
that and change rounds 21 and 22. The lane is run 17's, unchanged. Times are from this machine's
clock on 2026-12-23.

What the sign-off misses came from
----------------------------------

A session with SS alone on round 21's output (before round 22) read the path from
u_reset_clock.stage_delayed into u_clock_gen.step at -3.8 ps of setup. Forty hold pads sit on
that path (BUFx4 LVT and BUFx2 RVT, about 31 ps each at SS). Run 21's sign-off read the same
endpoint at +299 ps of setup and -42.8 ps of hold at FF, and every one of the forty pads was
SLVT. Run 20's round 22 had read each cell's hold slack once, before any swap, from its own
sessions, and swapped every cell whose reading kept 20 ps. All forty pads read +21.3 ps at FF,
so all forty were swapped, each against the same reading. The round also swapped every LVT and
RVT cell on every path under its margin at once (1,069 cells in its first pass), not as many as
an endpoint needed. The misses into lane dividers 2 to 5 had the same cause.

The remaining functional hold miss, u_clock_gen.sync, has another cause. Round 21 padded the
worst path into it (from phase[0], -81.5 ps, 8 pads at _36636_/A1, 98.6 ps by its reading), and
sign-off then read -32.4 ps on the path from phase[1], which enters the same gate at A2.

Round 22, as changed (commits 51e832f and 34689b0)
--------------------------------------------------

* Proposals, in the SS session: endpoint by endpoint from the worst, the LVT and RVT cells on
  its ten worst paths, the slowest first, each swapped for a trial until the endpoint keeps the
  10 ps margin. Hold pads (cells named hold*) are proposed from the third pass on, since a pad
  stands where hold was short. From commit 34689b0 the launch and capture registers are
  proposed too: a path's points start at the launch register's output, so the first version
  took only the cells between the registers, and run 22's worst path kept SDFHx1 LVT registers
  at both ends.
* Hold check, in sessions of their own (flow/top/eco_pin_hold.tcl) on the round's database
  without the trials: functional mode at FF alone, then shift mode at SS and FF on what the first
  accepted. Each swap is made there on top of the swaps accepted before it and kept only if the
  worst hold slack over the cell's pins still keeps 10 ps (the margin of round 21's hold repair;
  until commit 34689b0, the slack at the output pin alone).
* The accepted swaps are then made in the SS session. Before each pass the session writes its
  database for the check sessions; passes 2 to 4 of run 20's round had read hold on the round's
  input, without the swaps before them.

Round 21, as changed (commit e1290b5)
-------------------------------------

After its first list-and-pad pass, round 21 writes its database with the new pads (their nets
still unrouted, so counted without wires), runs both list sessions on it again and pads what is
left. In the run of commit e1290b5 the second lists held 92 shift-mode and 36 functional
endpoints under 10 ps; 52 pads went in, among them 4 at _36636_/A2 for sync (49.0 ps by the
round's reading). Its route: 1,930 open nets, all guided, to 0 violations in 25 minutes (peak
27.4 GB).

Run 22 (commit 51e832f)
-----------------------

Round 22 alone changed; round 21's output is run 21's. The round's report: 416 swaps (run 21:
1,121), 271 refused by the hold checks, setup at SS -84.2 ps in its session, SLVT share 8.8%.

``signoff run signoff/lakeshore_mdp.toml -j 6 --record --out build/signoff/lakeshore_mdp_r22``:
**SIGNOFF OPEN**, 26 checks passed, open slack, clocks and electrical::

  setup/func/SS          -84.2 ps, 89 endpoints, u_framer.framed[13] to
                         u_framer.u_slot_grant.position[2]/D (run 21: -79.9 ps, 73)
  output_setup clk_phase passes (run 21: -0.06 ps)
  hold/func/FF           -32.4 ps, 2 endpoints, u_clock_gen.phase[1] to sync/D
                         (run 21: -42.8 ps, 17)
  output_hold clk_phase  -0.39 ps at FF (as run 21)
  hold/shift/FF          -13.0 ps, 13 endpoints (as run 21)
  slew                   33 pins at SS, 26 at TT, 24 at FF (as run 21)
  clocks                 port skew and the 3 clock pins as in run 21
  power                  157.2 mW; IR drop 1.77%

Setup lost 4.3 ps at its worst and 16 endpoints; hold at FF gained 10.4 ps and 15 endpoints.

Run 23 (commit 34689b0)
-----------------------

Rounds 21 and 22 both changed. Round 22's report: 415 swaps, 299 refused by the hold checks,
setup at SS -76.2 ps in its session on 72 endpoints, SLVT share 8.8%.

``signoff run signoff/lakeshore_mdp.toml -j 6 --record --out build/signoff/lakeshore_mdp_r23``:
**SIGNOFF OPEN**, 26 checks passed, open slack, clocks and electrical::

  setup/func/SS          -76.2 ps, 71 endpoints, 2,944 ps in all, in_data[41] to
                         u_ingest.write_beat[41]/D; the framer's slot grant from framed[13]
                         next (run 21: -79.9 ps, 73)
  output_setup clk_phase passes
  hold/func/FF           -9.8 ps, 1 endpoint, u_axi.u_registers.tpl_write_data[114] to
                         u_store_0.u_sram_high.u_macro/wd_in[50] (run 21: -42.8 ps, 17; this
                         one was -9.8 ps in runs 21 and 22 as well; see below)
  hold/func/TT and SS    pass
  output_hold clk_phase  -0.74 ps at FF (run 21: -0.39 ps)
  hold/shift/FF          -13.0 ps, 13 endpoints, in_data[20] to u_ingest.write_beat[20]/D (as
                         run 21); no shift-mode output hold miss
  slew                   33 pins at SS (worst 426.9 ps at place19729/A), 26 at TT, 24 at FF
  clocks                 clk_core port skew 787.0 ps at SS, scan_clk 779.9 ps; 3 clock pins at
                         115.3 ps at TT
  DRC, LVS, routing      pass (0 router violations, 1,172,411 um of wire)
  IR drop                1.77%; power 157.2 mW; cells 46,951; SLVT share 8.8%

``make checks`` on run 23's views (each check fails where the table says)::

  flat func SS           setup -99.7 ps over 1,363 endpoints, hold -2.3 ps over 3
  flat func FF           hold -12.5 ps over 89 endpoints (run 21: -42.8 ps over 108)
  flat shift SS / FF     hold -11.5 ps over 18 / -23.1 ps over 252
  insertion, clk_core    lane means 935.0 to 982.7 ps against 595 ps
  skew                   clk_core 1,032.4 ps, lane_q 178.3 to 215.7 ps; clk_h 87.1 ps and
                         lane_h 14.8 ps pass
  crossings              clk_core to clk_h at the top +164.3 ps; clk_h to lane_h down to
                         -141.1 ps; clk_core to the clocks of lanes 4 to 7 up to
                         +210.7 ps; the three lane clocks within 25.2 ps in every lane
  scan_mode window       passes, at least 540.5 ps to spare at SS and 1,115.1 ps at FF
  cells                  46,951 against 30,000; SLVT 8.8%; channels 11.994 um

``make simchecks`` on run 23's views: every check passes (scan shift through all 40 chains of
the final netlists, divider phase on the RTL and the gates, the timed divider phase simulation
at SS, lane clocks 0.734 to 0.792 ns after the clk_core pin, and at FF, and the four-state reset
runs), and the timed check's self-test with a 0.4 ns wait fails as it must (103 misses).

The four runs side by side (sign-off, worst and endpoint count)::

                         run 17          run 21          run 22          run 23
  setup SS               -139.1 / 303    -79.9 / 73      -84.2 / 89      -76.2 / 71
  hold FF                -81.5 / 192     -42.8 / 17      -32.4 / 2       -9.8 / 1
  clk_phase output hold  -85.0           -0.4            -0.4            -0.7
  clk_phase output setup                 -0.06           pass            pass
  shift hold FF          -89.2 / 274     -13.0 / 13      -13.0 / 13      -13.0 / 13
  slew pins at SS        94              33              33              33
  SLVT share             8.1%            10.3%           8.8%            8.8%

Run 24 (commit 75dcddf)
-----------------------

Round 22 ends with a hold pass (commit 75dcddf): sessions of their own list the hold misses
left (functional mode at FF alone, shift mode at SS and FF) on the round's database, and the
cells on each miss's worst path, other than its capture register and the cells the round made
faster, go to their RVT twins where every pin of the cell keeps 10 ps of setup at SS in the
round's session. A slower cell adds delay to every hold path through it and takes none. Its
report: 2 functional and 14 shift-mode misses listed; place16146 and place16145 (BUFx2 and
BUFx10, LVT) on the SRAM data pin's path slowed to RVT; no cell on clk_phase's or the
write_beat inputs' paths has setup to spare; setup at SS -76.2 ps, slew as before.

``signoff run signoff/lakeshore_mdp.toml -j 8 --record --out build/signoff/lakeshore_mdp_r24``:
**SIGNOFF OPEN**, 26 checks passed, open slack, clocks and electrical. Every figure is run 23's
but one: hold at FF on the SRAM data pin reads -0.44 ps (run 23: -9.8 ps), still 1 endpoint
under 0. The pass takes no count of how much an endpoint needs, and the path's other cells
were RVT already or its launch register, which the hold lists leave out. ``make checks`` and
``make simchecks`` did not run on run 24's views; their figures above are run 23's.


Why the inputs into u_ingest.write_beat bind both ways
------------------------------------------------------

Read from run 21's reports. In functional mode at SS the input budget counts from
u_fifo.skid_beat[114]/CLK at 945.7 ps, and u_ingest.write_beat[41] is clocked at 914.8 ps. In
shift mode at FF it counts from u_write_bus.u_bus_stop_7.wr_data[47]/CLK at 571.2 ps, and
write_beat[20] is clocked at 770.8 ps. The write_beat registers hang on a branch of long wires
with repeaters (max_length20860, wire20857, wire20856 and BUFx16f and BUFx24 SLVT buffers),
whose delay changes little between corners, while the reference registers' branches carry
chains of BUFx4 LVT delay cells, which change much more. So the write_beat registers are early
at SS, which costs functional setup, and late at FF, which costs shift-mode hold, and the pads
that hold needs (about 20 BUFx2 a path, some 480 ps at SS) take the setup. A fix would make that
branch's delay scale with the corners as the reference branches do (delay cells in place of
wire), which means a change to the register tree and a route.

Round 21's in-session setup of -316.4 ps
----------------------------------------

Its worst paths are captured by lane_h_4 and lane_q_4 at the lane pins. Round 21 loads SS and
FF in one session, where a divided clock's latency mixes the two corners; the sessions with SS
alone (round 22 and the probes above) read -134.6 to -135.8 ps on the same database. That
matches the mixing, but no probe compared the lane_h_4 paths in the two sessions.

The SRAM data pin that misses hold
----------------------------------

Sessions at FF alone with the functional constraints, on round 20's database and extraction and
on round 22's, read the path from u_axi.u_registers.tpl_write_data[114] to
u_store_0.u_sram_high.u_macro/wd_in[50] at +10.4 ps and -9.8 ps. Its cells are the same in both, and
so are, within 1 ps, the launch register's clock (452.4 and 453.4 ps) and the SRAM's (551.2 and
552.0 ps). The data arrives
19.4 ps earlier in round 22's, since place16146 drives 8.9 fF there against 17.5 fF before.
On round 20's database that net had two loads, place16145 (towards u_store_0) and
u_store_1.u_sram_high's wd_in[50]; round 21 padded the second (hold_post_21_1200; both lists
read it at 8.8 ps), and the pad took that branch's wire off place16146. Round 21's second
list reads the first pads' nets with their old extraction, which still holds that wire, so it
could not see the sibling path speed up; its own hold repair leaves out the divided clocks' paths,
and clk_h launches and captures this one. A list read after the round's route would see it.

A clean build
-------------

A clone of commit 3fa2466 with an empty build folder started ``make -j2 signoff`` at 11:55. It
was fast-forwarded to commit 34689b0 at 14:48, while its top was in global routing; the two
commits differ only in the scripts of rounds 21 and 22, which had not run. Its lane reached its
views at 14:40 (ECO rounds 1 to 6 from 12:34, about 20 to 25 minutes each). Its top started at
14:41, was routed at 15:46 and was in its ECO rounds when this record was written. The rest is left to a later session,
which resumes from the clone's stamps.

What is left
------------

* The inputs into u_ingest.write_beat bind setup at SS and shift-mode hold at FF, for the cause
  above; a register-tree change and a route would serve both.
* The framer's slot grant (-69.9 ps and after in round 22's session) is captured 140 ps before
  its launch register.
* One functional hold miss at an SRAM data pin, -0.44 ps after run 24's hold pass, made faster
  by round 21's pad on a sibling load of its net; a hold list read after the round's route
  would see it, and its launch register is not among the hold pass's candidates.
* clk_phase output hold by 0.7 ps, 33 slew pins, the three clock pins, port skew, insertion,
  crossing match and the cell count, as before.
