lakeshore-mdp design review
===========================

The plan was reviewed against "lakeshore-mdp requirements" before design work, by working concrete
cases through it and recomputing its budgets. A second review of the interfaces between the units
found four more cases (S1 to S4), and a third review of the plan as changed by them found six (T1 to
T6). A fourth review, of the datapath reset as aligned to the common edge, found five (U1 to U5).
A fifth, of one datapath reset register per lane, worked thirteen cases (V1 to V13), and a sixth,
of the clock points that the top's ECO rounds 7 and 8 moved, worked five (W1 to W5). All six worked
by reading, and no flow or simulation was run for them. Every fix below is part of
"lakeshore-mdp specification" and "lakeshore-mdp interface".

Runs of the top-level testbench are named ``test=NAME``. Runs and scripts marked (planned) do not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Back-to-back 8-byte messages need each slot again every 8 clk_core cycles. The first plan freed
       a slot after two lane_h cycles of extraction, registered the template read and let both starts
       of a beat share one template copy, so a slot came back after 10 to 16 cycles (1.1 to 1.6
       messages per cycle).
     - serious
     - Two slot credits per lane, lookup sent at the grant, SRAM data straight into the lane's template
       register, four fields in one lane_h cycle, credit returned when extraction starts, rotation
       0, 2, 4, 6, 1, 3, 5, 7 so the two starts of a beat use different copies. The loop is derived
       edge by edge in the specification.
     - ``test=workload`` (goals of 1,000 beats and 2,000 messages per 1,000 cycles), the lane buffer's
       assertion against a write to a slot still in use
   * - R2
     - Four or more feeds interleaved beat by beat put two segments of one beat into one lane, and nine
       or more could fill both slots of a lane with open messages whose tails sat behind the stalled
       beat, which deadlocked the framer.
     - serious
     - Payloads are contiguous from ``in_sop`` to ``in_eop`` with one feed, so one message is open at a
       time. A broken sequence is a framing error.
     - ``test=mixed`` (many feeds back to back), ``test=framing`` (broken sequences, feed change)
   * - R3
     - Templates were paired with messages by {lane, slot} alone. A payload ending inside a message
       after its lookup left the template in the slot, and every later message in that slot decoded
       one template behind. A short ``rst_core_n`` left old lookups in the store queues.
     - serious
     - Every granted slot takes exactly one message and one template, a truncated message is still
       delivered (marked bad), and ``rst_core_n`` resets the lookup queues.
     - ``test=framing`` (truncated payloads), ``test=reset_core``, checked record by record
   * - R4
     - ``rst_n`` stopped the divided clocks, so the logic behind them never saw its synchronous reset,
       and ``axi_arready`` or ``rec_valid`` kept their last value (unknown in a four-state
       simulation).
     - serious
     - The clock generator is released first, each divided domain's reset asserts at once and acts at
       the first edges of its own clock, and every ready and valid output is driven low from the
       asserted reset.
     - four-state reset simulation (planned), ``test=reset_n``
   * - R5
     - ``rst_core_n`` reset the record credit counters but not the book builder. With credits withheld
       on lane 3, the counter came back at its initial value and the lane sent records into a full
       buffer.
     - serious
     - Credit counters are reset by ``rst_n`` only, which the book builder shares. ``rst_core_n``
       flushes the record queues and credits keep being counted.
     - ``test=starve``
   * - R6
     - Leaving scan shift with a divider at any phase but the last switched a bypass mux from a low
       ``scan_clk`` to a high divided clock, which clocked the record and credit registers once more.
     - serious
     - While ``scan_mode`` is high the phase counter and every divider are held at p = 3, so every
       divided clock is low at the switch. Capture pulses come in multiples of four.
     - divider phase simulation after reset and after scan shift (planned)
   * - R7
     - 25,000 cells at 0.13 um2 each plus 11 to 13% for scan do not fit a 66 x 82 um lane at 52%
       utilization (that area allows 0.113 um2 per cell).
     - serious
     - Lanes of about 72 x 100 um in a top of about 684 x 224 um, derived again from the first
       synthesis.
     - first lane placement and the utilization script (planned)
   * - R8
     - 250 + 20 + 330 ps is 600 ps against 595, the trunk to the farthest lane is nearer 280 ps, and a
       window of 20 ps either side at the lane pins leaves 10 ps to match three separately built lane
       trees.
     - serious
     - The top delivers the three clocks to each lane within 10 ps at about 280 ps, lane trees are at
       most 300 ps and within 30 ps of each other, and the top's crossing registers take the lane-flop
       arrival as their target.
     - insertion-delay and crossing-match script on flat timing, per lane (planned)
   * - R9
     - At peak each template copy reads one lookup per clk_h cycle, so a template write found no free
       cycle.
     - minor
     - A staged template is written to all four copies in one clk_h cycle. Lookups go first, and a
       write waits at most 16 clk_h cycles, costing about two cycles of ingest at peak.
     - ``test=template``
   * - R10
     - The latency table left out the template path and counted extraction short.
     - minor
     - The specification follows both paths to the record queue head.
     - ``test=latency`` (goal of at most 24 cycles)
   * - R11
     - The lookup path up the west channel was about 805 um long, with no slack at 0.8 ns.
     - minor
     - It runs east with the write bus and north over its lane pair on M7 (about 630 um).
     - placed timing of the top (planned), flat timing (planned)
   * - R12
     - A registered ``in_ready`` (and the AXI readies) let one transfer in as the reset took effect.
     - minor
     - Ready outputs drop one cycle before the logic behind them enters reset.
     - ``test=reset_n``, ``test=reset_core``, ``test=reset_cfg`` (a transfer offered in every cycle
       around assertion and release)
   * - R13
     - ``rst_cfg_n`` alone cleared the feed configuration under live traffic, so payloads were parsed
       with a header length of 0.
     - minor
     - Each feed has an enable, cleared by ``rst_cfg_n`` and sampled at the payload's first beat.
       Payloads of a disabled feed are dropped and counted.
     - ``test=reset_cfg``, ``test=framing`` (disabled feeds)
   * - R14
     - A length outside 8 to 64 broke the carry between beats and overran the 64-byte slot.
     - minor
     - Each next-start table entry carries an error bit, and the rest of the payload is dropped.
     - ``test=framing``
   * - R15
     - IR drop was judged at the typical corner.
     - minor
     - The drop is judged at the slow corner, 1% in the lane and 2% in the top.
     - sign-off IR drop at SS for both levels (planned)
   * - R16
     - The locked cell counts are twice the estimates of 25,000 and 15,000.
     - not taken
     - Synthesis settings alone move the count by half, so the locked figure is a ceiling. The size is
       held by choosing ``FIELDS_PER_CYCLE`` at the first synthesis and by the project's count
       against the estimates.
     - cell count against the estimate (planned)
   * - S1
     - A truncated message was discarded in its lane with its template. The lane then sent one record
       fewer, and a book builder following the rotation took the next lane's record out of order.
     - serious
     - Every granted message gives exactly one record under a credit, in grant order. A bad message's
       record has ``bad_framing`` set and zero fields, and the lane sequence counts it.
     - ``test=order`` (a truncated message beside a credit-starved lane), ``test=framing``
   * - S2
     - A message shorter than its template's fields (an 8-byte message with a field at offset 12)
       read stale bytes of an older message left in the slot.
     - serious
     - The message length travels to the lane. A field that runs past it reads zero and flags the
       record ``bad_field``, which counts as a bad record.
     - ``test=short``
   * - S3
     - ``rst_core_n`` asserted in the middle of a lane_q cycle cut a launched record short, so the book
       builder might take it while the lane did not count it, and the credit counts drifted apart.
     - serious
     - ``rst_core_n`` and ``rst_cfg_n`` assert synchronously in each domain, so a launched record lasts
       its whole lane_q cycle and is taken and counted. Only ``rst_n`` asserts at once, and it resets
       both sides. The credit counter has its own reset pin, driven by ``rst_n``.
     - ``test=reset_core``, ``test=starve``
   * - S4
     - ``rst_cfg_n`` reset the AXI handshake with an access in flight, so the master waited for a
       response that never came.
     - serious
     - The handshake and response logic is reset by ``rst_n`` only. An access accepted but unanswered
       when ``rst_cfg_n`` asserts is answered SLVERR, a valid response stays until taken, and the
       readies are low during the configuration reset.
     - ``test=reset_cfg``
   * - T1
     - With a header length that is not a multiple of 8, one 8-byte message of each beat straddles two
       beats. With a 6-byte header the message that starts at payload byte 14 has its type byte and
       its end in the next beat, so its lookup left at A+1, its template and last segment both
       reached the lane at A+5, and the complete flag was first seen at lane_h edge A+7. The slot came
       back at A+9 and the peak fell to 7 beats in 8 cycles.
     - serious
     - The lookup leaves in the cycle the type byte is framed. The lane takes ``wr_valid``,
       ``wr_last`` and ``wr_slot`` from its pins as a bypass of the complete flag, so extraction can
       start at the edge the last segment is written. The slot loop table gives the straddling case,
       which closes at A+8.
     - ``test=peak`` (header lengths 0 to 15, beats per cycle at each), the lane buffer's
       assertion
   * - T2
     - A lane had one template register but can hold the templates of both slots. With its credits
       withheld, slot 1's template overwrote slot 0's while slot 0 waited, and with three fields per
       cycle the second extraction cycle could read the other slot's descriptor.
     - serious
     - Two template registers, one per slot, selected by ``tpl_slot``.
     - ``test=starve`` with the starved lane's two slots holding messages of different keys, at the
       built ``FIELDS_PER_CYCLE`` = 3
   * - T3
     - No lane_h edge occurs during ``rst_n``, so ``wr_credit`` kept its old value. The framer left
       reset with the clock generator, sampled a stale 1 and then the 0 from the lane's reset, and took
       it as a returned credit.
     - serious
     - The clock generator leaves reset first. One datapath reset serves every domain, and under
       ``rst_n`` it is held 8 clk_core edges after the clock generator's release and then released at
       the next edge that starts p = 3. Every lane's ``wr_credit`` is reset at the first lane_h edges
       meanwhile, and the framer and the lanes leave reset together at the following common edge.
     - ``test=reset_n`` asserted after an odd number of records on some lanes, then traffic with the
       record credits held back, four-state reset simulation (planned)
   * - T4
     - After ``rst_core_n`` the lanes restarted at lane 0 with their queues flushed, but the book
       builder shared only ``rst_n`` and could not find the message order again. With a synchronizer
       per lane, the lanes could also stop at different lane_q edges.
     - serious
     - ``rst_core_n`` is shared with the book builder, which drops its reorder state and restarts at
       lane 0. The block synchronises it once, on clk_core, into one datapath reset register that
       changes only at the edge that starts p = 3, and every domain samples it at the next common
       edge. So every lane stops at the same lane_q edge, and every record launched before that edge
       is delivered.
     - ``test=reset_core`` checking at peak that every lane launches its last record at the same
       lane_q edge
   * - T5
     - The south band's cut table left out the configuration and counter bus between ``mdp_axi`` and
       the framer (about 185 wires), which would take the busiest cut to 70% of its tracks.
     - minor
     - The bus runs west along the north band and down the west end, and the cut table lists it.
     - global route congestion of the top (planned)
   * - T6
     - The reset release figures left out the extra edge a synchronizer takes when its asynchronous
       pin resolves late.
     - minor
     - Release bounds are two or three edges of the domain's own clock.
     - ``test=reset_n``, ``test=reset_core``, ``test=reset_cfg``
   * - U1
     - A template write could land in a store held in the datapath reset. A TEMPLATE_WRITE taken
       during ``rst_core_n``, or in the first AXI cycle after ``rst_n`` (the AXI slave runs 8
       clk_core edges before the datapath), was answered while the stores ignored it, and the key kept
       its old template.
     - serious
     - The SRAM write path is outside the datapath reset. Such a write completes, is kept and is
       answered OKAY after it lands. "Where requests meet" gives the case.
     - ``test=reset_n`` (a TEMPLATE_WRITE in the first AXI cycle after ``rst_n``) and
       ``test=reset_core`` (one in the middle of a ``rst_core_n`` pulse), each followed after traffic
       resumes by a message of that key whose record must use the new template
   * - U2
     - The interface did not say when the first record credit counts after ``rst_n``, so a book
       builder could count a credit that the lane ignores, or the reverse, and the two counts drift
       apart for good.
     - serious
     - The credit counters count from the second lane_q edge after the first edge at which
       ``clk_phase`` is sampled high, and ignore earlier credits.
     - ``test=reset_n`` (credits at the first lane_q edge the neighbour can identify and at the next,
       then all credits drained and the records counted)
   * - U3
     - The datapath reset net was budgeted like a single wire, with more than half the period left. It
       is a buffer tree from the centre into every lane, and its lane_q endpoints at the far corners
       of the outer lanes have about 200 ps of margin, not 400.
     - minor
     - The lane's three reset pins get an input budget of 200 ps of the 800, the datapath reset
       register is clocked at the lane-flop arrival like the other crossing registers, and the
       specification's distance and margin figures are corrected.
     - flat timing and the insertion-delay script (planned)
   * - U4
     - The lane ports said that ``reset_q`` does not force ``rec_valid`` low but not what does.
     - minor
     - ``rec_valid`` is forced low while ``reset_credit`` is high, so at once under ``rst_n``.
     - ``test=reset_n``, ``test=reset_core``
   * - U5
     - Leaving scan mode had no rule for the clocks or the reset. With ``scan_mode`` falling while
       ``clk_core`` or ``scan_clk`` is high a mux passes a shortened pulse, and with no ``scan_clk``
       pulse in scan mode the dividers never take the held phase.
     - minor
     - ``scan_mode`` changes only while ``clk_core`` and ``scan_clk`` are low, at least one
       ``scan_clk`` pulse comes while it is high, and functional operation after a scan test begins
       with ``rst_n`` low when ``scan_mode`` falls for the last time.
     - divider phase simulation (planned)

The third review also worked these cases, which held: the slot loop at header length 0, at most one
lookup per template copy and clk_h cycle, the cost of template writes at peak, the latency bound,
``rst_core_n`` against the credit toggle, ``rst_cfg_n`` with accesses in flight, the lane area
(3,640 um2, 50.6% of 72 x 100 um), the lane's south edge (390 pins in 56 um) and the top's (1,949 pins
in 655 um), the busiest south cut (about 62% of its tracks), the clock budgets (580 ps insertion,
40 ps crossing match in a lane, 70 ps skew) and the IR drop split (6.3 and 12.6 mV).

Datapath reset register per lane
--------------------------------

After the top's first clock trees and routing (run 8), the one datapath reset register missed
setup by 230 to 450 ps at SS into the reset pins of all eight lanes. It drove 24 pins over about
620 um, and the buffer tree from it took about 380 ps of the 800 ps period. The plan was changed so
that each lane has a copy of the register beside its divider, driving only its own three reset pins,
while the central register keeps the top's own datapath. The copies share D, enable, clock and the
asynchronous set. This review was given the requirements, the first plan and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - With an ideal tree the single register's path adds up to about 600 ps against 776 ps, so the
       miss also came from the launch clock. The register was clocked at about 900 ps, some 270 ps
       after the lane flops that capture it.
     - serious
     - Both are fixed. The copies remove about 350 ps of wire, and the second tree design brings
       the register tree to the lane flops' arrival (run 11).
     - flat timing, insertion-delay script
   * - V2
     - If the request reached the copies asynchronously, a copy near the centre could take it an
       edge before the far ones, and the lanes would enter reset four cycles after the top.
     - none
     - ``rst_core_n`` passes two clk_core flops before it becomes the request, so the request is a
       register output on assertion and release. Only ``rst_n`` sets the copies directly, and it
       sets all of them at once with D asserted.
     - ``test=reset_core``, reset crossing in sign-off
   * - V3
     - ``step`` comes from the clock generator, clocked near the root, and the copies capture it
       about 400 ps later on the register tree, so hold misses by about 270 ps at SS.
     - moderate
     - Hold repair after the trees puts the delay on ``step``'s own net to the copies. Clocking
       the ``step`` register on the register tree instead was tried (run 11): hold repair then put
       its buffers on the phase counter's nets, which the dividers' sync register needs for setup,
       and gave up.
     - flat timing
   * - V4
     - Hold from a copy to its lane pins at FF, with the wire now about 30 ps.
     - minor
     - Hold repair at both corners after the trees, as for every other path.
     - sign-off slack at FF
   * - V5
     - A keep on the nets alone could leave one register driving all nine nets.
     - minor
     - The keep is on the registers, and the nine ``held`` flops are counted by name in the
       synthesised netlist.
     - synthesised netlist
   * - V6
     - A pulse on ``rst_core_n`` under one cycle can miss the step edge, and a runt on ``rst_n`` can
       set some copies and not others.
     - minor
     - Each reset pin must be held low for at least 16 clk_core cycles, as the specification
       already states.
     - none, a port rule
   * - V7
     - Each copy launches into lane_h and lane_q, a ratio crossing under the 50 ps match.
     - minor
     - The copies are top crossing registers at the lane-flop arrival, and the crossing match is
       measured per lane at SS.
     - crossing-match script
   * - V8 to V13
     - Release of each reset alone and together at p = 0 to 3, a late synchroniser, a divider
       released after ``rst_n``, scan entry, shift, capture and exit, crossings and equivalence,
       and placement.
     - none
     - Every copy loads the same request at the same step. One synchroniser feeds all of them.
       Scan holds the phase counter at p = 3, so ``step`` stays low and the outputs are gated by
       ``scan_mode``. The copies stand above their lanes' reset pins.
     - ``test=reset_core``, ``test=reset_n``, divider phase simulation

The review also noted that the lanes cannot tell ``rst_n`` from ``rst_core_n`` on their three reset
pins. That is by design: the credit counters have their own ``reset_credit`` pin, driven from
``rst_n`` alone.

Clock points of the clock generator and the lanes' scan bypass
--------------------------------------------------------------

The top's ECO rounds 7 and 8 changed its clocking on the routed database, with the RTL left as it
is. In round 7, each lane divider's two bypass muxes take their scan input from the clock net of the
divider's own registers, which is the lane's branch of the core clock trunk (about 560 ps from the
clk_core pin at SS and 350 ps at FF), through two to four low-Vt BUFx4. In shift mode that branch
carries ``scan_clk`` from the core clock's mux, so a lane's three clocks part at its branch and no
longer at the ``scan_clk`` input buffer, where they had left shift hold inside the lanes up to
95 ps short at SS. In round 8, ``step`` is clocked from the nearest register-tree leaf (804 ps at
SS), ``sync`` from lane 2's divider branch (559 ps) and the three stages of the core reset
synchronizer ``u_reset_clock`` from the clock generator's early branch (102 ps), beside the phase
counter. The 57 hold buffers behind ``step`` and ``sync`` were removed. Delay pads for FF hold were
added at the D pins of ``step`` (35) and ``sync`` (16) and on the synchronizer's paths to the lane
dividers, the datapath reset delay and the ``clk_phase`` gate. This review was given the
requirements, the plan and the change alone, and worked its cases by reading. No flow or
simulation was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - Entering shift right after a capture burst. The fourth capture pulse rises at the clk_core
       pin at 0 ps and falls at 400 ps, and ``scan_mode`` rises at 500 ps with both clocks low, as
       the rule allows. The trunk still delivers that pulse to the lane muxes' new scan input from
       about 800 to 1,200 ps at SS (about 500 to 900 ps at FF), while lane_h and lane_q are low at
       p = 3. A mux that switches before the pulse arrives passes all of it, in step with the lane's
       clk_core edge. One that switches during it passes its tail, down to a runt (at FF,
       ``scan_mode`` rising at 780 ps over a 100 ps net leaves about 20 ps). Either way the lane_h
       and lane_q flops of every lane capture once more before the unload, so the response is not
       the one the patterns expect. Before the change the scan input was the idle ``scan_clk``.
     - serious
     - ``clk_core`` and ``scan_clk`` are held low from 1.6 ns (two clk_core periods) before each
       change of ``scan_mode`` until 1.6 ns after it, which W2 needs as well. The specification's
       Modes section needs a text change. The sentence "``scan_mode`` changes only while
       ``clk_core`` and ``scan_clk`` are both low, so no mux passes a shortened pulse, and when it
       falls each mux switches from a low ``scan_clk`` to a low divided clock." becomes
       "``clk_core`` and ``scan_clk`` are held low from 1.6 ns before each change of ``scan_mode``
       until 1.6 ns after it. The lane muxes take their scan input from the core clock trunk, which
       delivers a clk_core pulse until about 1.2 ns after it rises at the pin, so the wait before
       the change lets each mux switch between two low inputs, and the wait after it lets
       ``scan_mode`` reach the muxes and the phase logic before the first clk_core edge." The same
       rule goes into "lakeshore-mdp interface" (Scan mode).
     - the scan_mode window check in ``make checks``: static timing of the rule on the final
       netlists at SS and FF, at every bypass mux and every register that samples ``scan_mode``;
       and the timed divider phase simulation in ``make simchecks``, which enters shift right
       after a capture burst with the routed top's delays at SS and FF
   * - W2
     - Leaving shift late in clk_core's low phase. ``scan_mode`` falls 10 ps before clk_core rises,
       as the rule allows. The phase counter, clocked 56 ps after the pin at FF, takes that edge
       only if the ``scan_mode`` net and the phase logic need less than about 65 ps with setup,
       and no check covers it, because ``scan_mode`` is a constant in both modes' constraints. The
       dividers sample it about 350 ps after the pin. Where phase misses the edge and the dividers
       take it, the lanes' first rising edge comes a clk_core cycle before clk_h's. This window
       predates the change, which adds a second one. ``sync`` now samples ``scan_mode`` through its
       16 pads, at an instant near phase's but not on it. Where phase takes the edge and ``sync``
       does not, ``sync`` stays high a cycle longer, the dividers load phase 0 again at the second
       edge, and lane_h rises at the fourth edge and skips the common edge after it. Either way the
       first capture burst crosses clk_h and the lane clocks at the wrong edges.
     - minor
     - The wait of 1.6 ns after each change of ``scan_mode`` in W1's rule.
     - the scan_mode window check, as for W1
   * - W3
     - The specification says that each bypass mux selects ``scan_clk`` when ``scan_mode`` is high,
       and the lane dividers' muxes now select the divider's own clock branch. The RTL keeps
       ``scan_clk`` there, which is equivalent (W5), so only the specification can tell a reader
       where a lane's shift clock comes from and why.
     - minor
     - The specification's Clocks and dividers section needs a text change. The sentence "Every
       divider output is a register, followed by the clock bypass mux (``scan_mode`` selects
       ``scan_clk``), and the generated clock is defined on that mux cell's output." becomes "Every
       divider output is a register, followed by the clock bypass mux, and the generated clock is
       defined on that mux cell's output. With ``scan_mode`` high, the clk_h mux selects
       ``scan_clk``, and the two muxes of a lane divider select the clock of the divider's own
       registers, which then carries ``scan_clk`` from the core clock's mux. A lane's three clocks
       therefore part only at its branch of the trunk, which keeps the on-chip variation of shift
       hold inside the lane small."
     - none, a text change
   * - W4
     - Cycle counts and reset release with the moved clock points. ``step`` (804 ps) takes the
       phase counter's value (105 ps) at the next edge, because its pads keep the new value off its
       D pin past 804 ps at FF and SS setup leaves room. It launches into the nine ``held``
       registers (about 830 ps) for the edge after, so it is still high in p = 2 and the copies
       change only at the edge that starts p = 3. ``sync`` (559 ps) takes the phase counter at the
       next edge in the same way, and reaches the dividers (554 to 564 ps) of all eight lanes at the
       edge after. Phase, ``step``, ``sync``, the dividers, the reset delay and the ``clk_phase``
       gate take the synchronizer (102 ps) at the next edge, as they did from the register tree.
       With k the synchronizer's release edge under ``rst_n``, the dividers see reset low and
       ``sync`` high, both launched at k, so they start with the phase counter at k + 1, and the
       datapath reset still falls at k + 12.
     - none
     - Holds. No path spans a different number of cycles, and no logic relies on a register being
       on the early branch. Static timing at SS and FF is what keeps the counts, so its margins of
       10 ps and more must be seen again with the routing round's parasitics.
     - sign-off timing at SS and FF, ``test=reset_n``, ``test=reset_core``
   * - W5
     - Equivalence and gate-level simulation with a clock net at the lane muxes. The netlist's
       lane_h is ``scan_mode ? (scan_mode ? scan_clk : clk_core) : lane_h_divided`` through the
       core clock's mux and the trunk, and the RTL's is ``scan_mode ? scan_clk : lane_h_divided``.
     - none
     - Holds. The two are equal for every input, so a combinational check proves it without a
       constraint, as long as it reads the core clock's mux and the trunk's buffers as logic. The
       moved clock pins of ``step``, ``sync`` and the synchronizer are buffered copies of the core
       clock. The scan shift simulation now clocks the lane_h and lane_q flops through the core
       clock's mux and the trunk, so it covers them as well. In the four-state reset simulation
       ``scan_mode`` low masks the new scan input whatever the trunk holds, and ``step`` and
       ``sync`` are known one edge into reset as before.
     - equivalence in sign-off, scan shift simulation, four-state reset simulation

The review also worked these cases, which held. In capture, ``scan_mode`` low masks the lane muxes'
scan input, so lane_h and lane_q come from the divider registers as before, and the 32 to 64 new
buffers only add a little clock power. When ``scan_mode`` falls, no divided clock rises. A
``scan_clk`` pulse still in the trunk only ends a 5 ns high phase early, and the limit on
``scan_mode`` at the lane muxes is still set by the divider outputs, which rise about 350 ps after
the first clk_core edge at FF, before that edge reaches the new scan input at about 500 ps. In
shift, the 5% on-chip variation now counts over the last 250 ps or so on each side of a lane's
clocks instead of about 800 ps. The paths from ``sync`` to the dividers hold on clock-to-output and
wire alone, since their launch and capture clocks lie within 5 ps of each other. The pads of
``step`` sit on its own D net, so the phase counter's nets, which V3 found shared with the setup of
``sync``, carry none. The hold of the ``clk_phase`` output at FF (about -2.5 ps) is as it was before
the change.
