lakeshore-mdp specification
===========================

lakeshore-mdp is the binary market-data feed parser of the trading NIC. It takes the UDP payloads of
sixteen 10GbE feeds from the feed aggregator as 16-byte beats, one beat per clk_core cycle (160 Gb/s),
finds the messages in them by chaining their 2-byte lengths, and writes each message into one of eight
lane partitions. A lane looks up the message's field template, extracts four fields and sends one
224-bit record per message to the order-book builder under credits. AXI4-Lite loads the templates and
reads the counters. The block is built in ASAP7 at 1.25 GHz, about 215,000 placed cells and 11 SRAMs,
as a top level (``lakeshore_mdp``) with eight copies of one hardened lane (``mdp_lane``).

Ports, registers and formats are given in "lakeshore-mdp interface", and the customer's requirements
in "lakeshore-mdp requirements".

Function
--------

Payloads and messages
~~~~~~~~~~~~~~~~~~~~~

The aggregator sends each payload as contiguous beats from ``in_sop`` to ``in_eop`` with one feed ID
throughout. Bytes are packed from byte 0 of ``in_data`` and only the last beat may hold fewer than 16.
Each feed has its own configuration (enable, protocol, session header length of 0 to 63 bytes). The
framer samples it when it takes the payload's first beat, so a configuration change never splits a
payload.

A payload starts with its session header, which is skipped, and continues with messages. A message
begins with its length L as a big-endian 16-bit number (bytes 0 and 1), counting the whole message,
and its type byte (byte 2, of which bits [5:0] are the type). L must lie between 8 and 64. A payload
that ends exactly after its header or after a whole message is fine, and so is one that ends inside
its header (it simply carries no message).

Every message start is granted a lane and a buffer slot at once, at its first byte, before its length
is known. Lanes are granted in the fixed rotation 0, 2, 4, 6, 1, 3, 5, 7, starting at lane 0 after
``rst_n`` or ``rst_core_n``. Every granted message gives exactly one record, in grant order, so the
book builder restores message order by reading the lanes in the same rotation. Each lane numbers its
records with an 11-bit sequence that starts at 0 after reset and counts every record, good or bad.

Framing errors
~~~~~~~~~~~~~~

A framing error ends the parsing of a payload. The message already started (if any) is delivered as a
``bad_framing`` record, the rest of the payload is dropped and the feed's error counter counts one.
A payload counts at most one framing error. The cases are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - what happens
   * - length below 8 or above 64
     - the message (already granted) is delivered bad, the rest of the payload is dropped
   * - payload ends inside a message (truncated), including inside its 2 length bytes
     - the message is delivered bad
   * - ``in_sop`` while a payload is open
     - the open payload ends there as if truncated (its started message is delivered bad and its feed
       counts one error, also when no message of it has started), and the new beat starts a new
       payload as usual
   * - feed change (a beat without ``in_sop`` whose ``in_feed`` differs from the payload's)
     - error on the payload's feed, and that beat's bytes and the rest of the payload are dropped up
       to ``in_eop``
   * - beat without ``in_sop`` while no payload is open
     - that beat alone is dropped and counted as an error of its own ``in_feed``, and every such beat
       counts

A payload of a disabled feed is dropped whole and counted once in the feed's drop counter. Nothing
inside it is parsed, so a broken sequence inside it adds no error count. A beat whose ``in_bytes`` is
0, above 16, or below 16 without ``in_eop`` breaks the ingest rules, and its outcome is not
specified.

Example: feed 2 has a 5-byte header. Its payload of 5 + 12 + 20 + 3 bytes gives a good 12-byte
message, a good 20-byte message and a 3-byte start whose length field reads 0x0A01. That length is
above 64, so the third message is delivered ``bad_framing`` and feed 2 counts one error. Three records
go to three consecutive lanes of the rotation.

Templates and records
~~~~~~~~~~~~~~~~~~~~~

The template key is {protocol, type}, eight bits, so the table has 256 templates of four 32-bit
descriptors, one for each record field (instrument, order reference, price, quantity). A descriptor
gives the field's byte offset in the message, its width (1 to 8 bytes), byte order, sign and an enable
bit. A field is the bytes from the offset on, assembled in the given order, then sign- or
zero-extended to the record field's width. A field wider than its record field keeps the low bits.

A field whose last byte lies at or beyond the message length (offset + width > L) reads as zero and
flags the record ``bad_field``, while the other fields are extracted as usual. This keeps stale bytes
of an older message in the same slot out of the record. A disabled field is zero and never flags.

A ``bad_framing`` record has all four fields zero, and its header's type, length and ``bad_field``
are zero too. Its feed, protocol and sequence are as usual. The formats are in "lakeshore-mdp
interface" (Record format, Template format).

Example: template {1, 5} has field 0 at offset 3, width 1, signed. For the 8-byte message
``00 08 05 83 ...`` on a feed of protocol 1 the instrument field is 0xFFFFFF83.

Counters
~~~~~~~~

The framer counts, per feed, framing errors and dropped payloads (16 bits each), and in total the
accepted beats (every one, dropped or not) and the granted messages (32 bits each). Each lane counts its
messages (counted as each is extracted, good or bad, so once traffic has drained the count equals the
messages written to the lane), records and bad records (counted when they leave the record port), and
credit-stall cycles (lane_q cycles in which a record waits at the head of the queue with no credit in
hand). All counters wrap, and ``rst_n`` and ``rst_core_n`` clear them. The framer counts as it frames
each beat, after the ingest FIFO, so a beat still in the FIFO is not yet counted.

Units and pipeline
------------------

Everything before the lanes runs on clk_core, one beat per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - job
   * - ``mdp_ingest``
     - clk_core
     - input registers, registered ``in_ready`` with skid room, FIFO write
   * - ``mdp_fifo``
     - clk_core
     - 128 beats of 192 bits in three 128x64 register files, with a bypass when empty
   * - ``mdp_framer``
     - clk_core
     - header skip, length chaining through a 16-entry next-start table, up to two starts per beat,
       framing errors, slot credits, lane grants, template lookups, framer counters
   * - ``mdp_crossbar``
     - clk_core
     - rotates up to three segments of a beat (the tail of one message, a whole one, the head of the
       next) to their slot byte addresses
   * - ``mdp_write_bus``, ``mdp_bus_stop``
     - clk_core
     - three broadcast segment slots along the south band, and a registered stop under each lane that
       drives its ``wr_`` port
   * - ``mdp_template_store`` x4
     - clk_core, clk_h
     - one table copy for lanes 2c and 2c+1 in two 256x64 SRAMs, lookup queue, template write port
   * - ``mdp_axi``
     - clk_h
     - AXI4-Lite slave, feed configuration, template staging and write arbiter, counter reads
   * - ``mdp_clock_gen``, ``mdp_lane_divider`` x8
     - clk_core
     - phase counter, clk_h, ``clk_phase``, one divider per lane, scan bypass muxes
   * - ``mdp_reset_sync``, ``mdp_reset_delay``, ``mdp_reset_align`` x9
     - clk_core, clk_h, lane_q
     - synchronizers (``rst_n`` on clk_core, clk_h and each lane_q, ``rst_cfg_n`` on clk_h,
       ``rst_core_n`` on clk_core), the datapath reset's hold after ``rst_n`` and its alignment to
       p = 3, in one register for the top's own logic and one beside each lane's divider
   * - ``mdp_lane`` x8
     - clk_core, lane_h, lane_q
     - double buffer (clk_core), two template registers and extraction (lane_h), record queue and
       credits (lane_q), counters

A 16-byte beat holds at most two message starts, because starts are at least 8 bytes apart. Any four
consecutive positions of the rotation use different template copies (copy c serves lanes 2c and
2c+1), and the lookups that leave in one cycle belong to consecutive messages, so they never meet in
one store. At peak each copy gets one lookup per clk_h
cycle, which is exactly what its single-port SRAMs can read.

Slots and credits. Each lane has two 64-byte slots, used strictly alternately from slot 0, and one
template register per slot. The framer holds one credit per slot and spends it at the grant. It sends
the lookup {lane, slot, key} in the cycle the message's type byte is framed, which is the grant cycle
or the next one, so every granted slot receives exactly one message and exactly one template. A bad
message gets a lookup too (type 0 if its type byte never arrived). The lane returns the credit by
toggling ``wr_credit`` when extraction of the slot starts, because the write path is longer than
extraction and no new write can reach the slot before its fields are captured.

Template writes. ``mdp_axi`` stages a template and writes it to all four copies in one clk_h cycle, in
which the stores do no lookup read. It waits for a cycle in which no store reads, or takes one after 16
clk_h cycles. At sustained peak the stores are never idle, so each template write delays one lookup in
every copy and costs about two cycles of ingest.

Slot loop
~~~~~~~~~

At peak (back-to-back 8-byte messages) every beat carries two messages, so each lane is granted a
message every four clk_core cycles and each slot every eight. The framer spends a slot's credit at
edge A and must be able to grant the slot again at A+8. The loop below counts clk_core edges. clk_h
and lane_h rise at every other clk_core edge, at the same edges.

With a header length of 0 every message lies within one beat. With a header length that is not a
multiple of 8, one message of each beat straddles two beats, and its type byte, its end or both
arrive one beat after the grant. The table gives the one-beat case and the slowest straddling case,
in which both arrive a beat later (with a 6-byte header, the message that starts at payload byte 14
has its type byte at byte 16, the first byte of the next beat).

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 34

   * - step
     - one beat
     - straddling
     - rule
   * - framer grants lane n, slot s, spends the credit
     - A
     - A
     -
   * - lookup registered at the framer
     - A
     - A+1
     - in the cycle the type byte is framed
   * - lookup registered near the store (clk_core)
     - A+1
     - A+2
     - at most one register on the way
   * - SRAM read (C)
     - A+2 or A+3
     - A+3 or A+4
     - first clk_h edge after that, queue empty
   * - last segment at the lane's ``wr_`` pins
     - A+3
     - A+4
     - crossbar, write bus, bus stop
   * - last segment written, complete flag set (clk_core)
     - A+4
     - A+5
     -
   * - template captured in the slot's template register (lane_h)
     - A+4 or A+5
     - A+5 or A+6
     - C+2, SRAM read data has no output register
   * - extraction starts (E), ``wr_credit`` toggles
     - A+4 or A+5
     - A+5 or A+6
     - first lane_h edge at which message and template are both in place or arriving, at peak
       (the full rule is in "lakeshore-mdp interface", Lane ports)
   * - framer samples ``wr_credit``
     - E+1
     - E+1
     - no further register
   * - slot s can be granted again
     - E+2, at most A+7
     - E+2, at most A+8
     - from the credit sampled at E+1
   * - fields captured
     - E+4, at most A+9
     - E+4, at most A+10
     - two lane_h cycles, quantity first, then fields 0 to 2

Either half may arrive at the edge E itself. The lane takes ``wr_valid``, ``wr_last`` and
``wr_slot`` from its pins as a bypass of the complete flag, so a last segment written at a lane_h edge
starts extraction at that edge, and the buffer holds its bytes from that edge on. In the same way
``tpl_valid`` and ``tpl_slot`` bypass the template register. In the straddling case with C = A+4 the
template arrives at A+6, the credit is back in the framer at A+7 and the slot is granted again at A+8,
so the loop closes with no spare cycle. With C = A+3 the last segment and the template both arrive at
the lane_h edge A+5. Without the bypass the complete flag would be seen only at A+7, the slot would
come back at A+9 and the peak would drop to 7 beats in 8 cycles. A message whose type byte lies in the
grant beat and whose end lies in the next has its template at A+4 or A+5 and its last segment at A+5,
so it also starts at A+5 or A+6.

The next write to slot s belongs to a message granted at E+2 or later. A message's first segment
reaches the buffer four edges after its grant, so that write comes at E+6 at the earliest, two cycles
after the fields were captured. At peak the slot is granted again at A+8, so its next write comes at
A+12, after fields captured by A+10. An assertion in the lane buffer checks that no write reaches a
slot whose fields are still waiting to be captured.

Each slot has its own template register, because a lane can hold the templates of both slots at once.
When the book builder withholds credits the record queue fills, extraction of slot 0 waits, and the
template of slot 1 arrives meanwhile. With ``FIELDS_PER_CYCLE`` = 3 the second extraction cycle reads
descriptors 0 to 2 from the slot's register, by which time the other slot's template may have
arrived.

Three consequences for the RTL: the framer's grant at E+2 must use the credit sampled at E+1 directly,
the lookup of a straddling message leaves in the cycle its type byte is framed, and the ``wr_credit``
path from every lane to the framer is one clk_core period (up to about 560 um of wire for lane 7).

Latency
~~~~~~~

The latency budget is 24 clk_core cycles from the edge that accepts a message's last beat to the
lane_q edge that launches its record at ``rec_valid``, with no contention ("lakeshore-mdp
requirements", Requirements, known risks). For a single-beat message at light load the two paths are:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - data path
     - template path
   * - 0
     - beat accepted into the input register
     -
   * - 1
     - FIFO bypass register
     -
   * - 2
     - beat at the framer's input
     -
   * - 3
     - starts found, lengths chained
     -
   * - 4
     - grant (A)
     - lookup registered at the framer
   * - 5
     - crossbar
     - lookup at the store
   * - 6
     - write bus
     - SRAM read (C = 6 or 7)
   * - 7
     - bus stop, ``wr_`` pins
     -
   * - 8
     - buffer written, complete flag set
     - template register (8 or 9)
   * - 8 or 9
     - extraction starts (E)
     - extraction starts (E)
   * - 10 or 11
     - quantity captured (E+2)
     -
   * - 12 or 13
     - fields 0 to 2 captured (E+4)
     -
   * - 14 to 17
     - record at the queue head, ``rec_valid`` launched at the next lane_q edge
     -

Extraction starts at edge 8 when the template arrives with the last segment, and at 9 otherwise. The
worst case is 17 cycles, which leaves 7 cycles of the budget. The book builder takes the record at the
following lane_q edge, 18 to 21 cycles after the beat. The testbench measures this figure
(``latency_max_cycles``).

Throughput
~~~~~~~~~~

The sustained rates are one beat per clk_core cycle and two message starts per beat, which is 1,000
beats and 2,000 messages per 1,000 cycles. A lane handles one message every four clk_core cycles, which
is one extraction every two lane_h cycles and one record every lane_q cycle. Its record queue must
hold enough records to keep extraction going while credits arrive one per lane_q cycle, and it holds
back ``wr_credit`` when full, which stalls the framer. The lane is built with ``FIELDS_PER_CYCLE`` = 3,
which extracts a message in two lane_h cycles (the quantity first, then fields 0 to 2), exactly the
rate. With 4 a message takes one lane_h cycle, but starts stay two lane_h cycles apart. A fifth
extractor would have no descriptor to work on.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 22 8 12 33

   * - use
     - macro
     - count
     - clock
     - organisation
   * - template copies
     - ``fakeram_256x64`` (single port)
     - 8
     - clk_h
     - two per copy, the {high, low} words of each 128-bit template
   * - ingest FIFO
     - ``fakeregfile_128x64`` (1R1W)
     - 3
     - clk_core
     - 192-bit words, of which a beat uses 139 (data, byte count, feed, sop, eop)

Every macro sits behind a wrapper (``mdp_sram_template``, ``mdp_sram_fifo``) with our own
behavioural model, because the kit's models are stubs or have other ports. The template SRAMs are not
reset, so templates survive ``rst_core_n`` and ``rst_cfg_n`` and are unknown after power-up. The
Liberty models of both macros are typical only (218 ps clock to output for the 256x64 RAM), so
sign-off derates them by 10% and every figure below that rests on them is an estimate. In particular
the template path budget assumes about 240 ps clock to output and 50 ps setup (estimate).

Clocks and dividers
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 25 12 45

   * - clock
     - source
     - period
     - domain
   * - ``clk_core``
     - port
     - 0.8 ns
     - ingest, FIFO, framer, crossbar, write bus, lookup queues, lane write ports
   * - ``clk_h``
     - top divider, /2
     - 1.6 ns
     - AXI slave, template stores
   * - ``lane_h_N``
     - lane N divider, /2
     - 1.6 ns
     - template registers, extraction
   * - ``lane_q_N``
     - lane N divider, /4
     - 3.2 ns
     - record queue, record port, credits
   * - ``scan_clk``
     - port
     - 10 ns
     - scan shift only

A 2-bit phase counter p in ``mdp_clock_gen`` runs on clk_core. All divided clocks rise together at
the clk_core edge where p goes from 3 to 0. clk_h and every lane_h are high during p = 0 and p = 2.
Every lane_q is high during p = 0 and 1. All divided clocks are low during p = 3. Each
``mdp_lane_divider`` keeps its own phase and reloads it from the sync pulse of ``mdp_clock_gen``, so all
nine dividers share one rising edge every four clk_core cycles. Every divider output is a register,
followed by the clock bypass mux, and the generated clock is defined on that mux cell's output. The
core clock of every clk_core flop goes through the same kind of mux. With ``scan_mode`` high, the
core clock's and clk_h's muxes select ``scan_clk``, and the two muxes of a lane divider select the
clock of the divider's own registers, which then carries ``scan_clk`` from the core clock's mux. A
lane's three clocks therefore part only at its branch of the trunk, which keeps the on-chip variation
of shift hold inside the lane small. The RTL keeps ``scan_clk`` at the lane muxes, and the layout
takes the branch, which is the same signal whenever ``scan_mode`` is high.

The dividers sit in the top, each beside its lane's clock pins, and the lane takes clk_core, lane_h
and lane_q as three clock pins. A divider inside the lane would leave the lane's timing model without
arcs for lane_h and lane_q at its ports, because the model keeps only clocks defined on ports.

``clk_phase`` is a clk_core register that is high during the cycle p = 0. A neighbour that samples
it high at a clk_core edge knows that the divided clocks rose together one clk_core cycle earlier.

Every path among clk_core, clk_h, lane_h and lane_q is timed. A path between clk_core and a divided
clock gets one clk_core period. The only exception allowed on a ratio crossing is a multicycle tied to
a named enable and proved by a testbench assertion, and the design uses none.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every register's clock pin carries ``scan_clk``, dividers bypassed

Capture uses the functional clocks (``func`` with ``scan_en`` low). There are 36 scan chains, four per
lane (chains 4N to 4N+3) and four for the top's own flops (32 to 35). Divider, phase and
synchronizer flops, and the datapath reset's hold registers and all nine of its aligned registers,
are kept out of the chains.

While ``scan_mode`` is high, the phase counter and every divider are held at p = 3, so every divided
clock is low behind its bypass mux, and the reset synchronizers and the datapath reset hold their
outputs released. The phase counter and the dividers run on the muxed core clock, so they take the
held phase only at a ``scan_clk`` edge, and at least one ``scan_clk`` pulse must come while
``scan_mode`` is high. When ``scan_mode`` rises, a divided clock that was high falls, which no
rising-edge flop sees. ``clk_core`` and ``scan_clk`` are held low from 1.6 ns before each change of
``scan_mode`` until 1.6 ns after it. The trunk delivers a clk_core pulse to the lane muxes until about
1.2 ns after it rises at the pin, so the wait before the change lets each mux switch between two low
inputs, and the wait after it lets ``scan_mode`` reach the muxes and the phase logic before the first
clk_core edge. That edge is the common rising edge of all divided clocks.
Capture pulses come in multiples of four clk_core cycles, so the dividers are back at p = 3 when
shifting resumes. Functional operation after the test begins with ``rst_n`` low when ``scan_mode``
falls for the last time. These rules for the chip's test logic are listed in "lakeshore-mdp
interface" (Scan mode). The divider phase simulation checks the dividers under them after reset and
after a scan shift.

Resets
------

There are three reset pins, all active low. The logic behind them uses synchronous reset, because
ASAP7's scan flops have no asynchronous reset.

- ``rst_core_n`` resets the datapath, which spans four clock domains: every clk_core register outside
  the clock generator, the template stores' clk_core and clk_h sides, and the clk_core, lane_h and
  lane_q logic of every lane. One datapath reset serves all of them, so they enter and leave reset
  together at one common rising edge of the divided clocks. The SRAM write path (the AXI slave's
  write pulse, key and data into every store) is outside it, so a template write taken during a
  datapath reset completes and is kept.
- ``rst_cfg_n`` resets the configuration on clk_h.
- ``rst_n`` resets everything, including the clock generator, the dividers, the AXI handshake and
  the lanes' record credit counters. It asserts every reset at once (asynchronously) and releases
  them in a fixed order.

Each pin must be held low for at least 16 clk_core cycles. A shorter pulse of ``rst_core_n`` can fall
between two edges at which the datapath reset looks at it, and be missed.

Datapath reset
~~~~~~~~~~~~~~

``rst_core_n`` passes one two-flop synchronizer on clk_core, whose output changes at the second or
third clk_core edge after the pin changes. The third is taken when the pin changes close to an edge
and the first stage resolves late. The datapath reset is a clk_core register that takes the
synchronizer's output only at the edge that starts p = 3, so it changes at the first such edge after
the synchronizer's output has changed. The logic of every domain samples it at the next clk_core
edge, which is a common rising edge of all divided clocks. The wire from that register to every
datapath flop of the block therefore has one clk_core period (see Clocking).

The aligned register is built nine times, with the same inputs:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - instance
     - placed
     - drives
   * - ``u_reset_align``
     - centre of the north band, beside the clock generator
     - the top's own datapath (ingest, FIFO, framer, crossbar, write bus, the stores' lookup queues)
   * - ``u_reset_align_lane_0`` to ``u_reset_align_lane_7``
     - beside lane N's divider, above its reset pins
     - ``reset_core``, ``reset_h`` and ``reset_q`` of lane N only

The copies share D, enable, clock and asynchronous set, so all nine change at the same clk_core edge
and everything in this section holds for each of them. A single register could not serve the 24
lane pins spread over 620 um of the north band. After the top's clock trees were built it missed
setup into the lanes' reset pins by up to 445 ps at the slow corner (run 8). The request (the
synchronizer's output together with the hold after ``rst_n``) and the phase enable are instead
distributed from the centre to the lane copies, at most about 310 um, and each of those wires has a
whole clk_core period. Synthesis merges equal registers, so the register carries a keep attribute
that holds the copies apart.

When ``rst_core_n`` falls:

- ``in_ready`` is low from the edge that starts p = 3, one clk_core cycle before the logic enters
  reset, so no beat is accepted at an edge where the ingest is in reset.
- Every domain enters reset at the following common edge, the stop edge, which is the 4th to 8th
  clk_core edge after the pin falls.
- A record already valid at ``rec_valid`` stays valid until the stop edge, where the book builder
  takes it. No lane launches a record at the stop edge, and ``rec_valid`` is low on every lane after
  it.
- The record credit counters keep their counts and go on counting.

When ``rst_core_n`` rises, the synchronizer's output falls at the second or third edge, the datapath
reset falls at the next edge that starts p = 3, and every domain runs from the following common edge,
the 4th to 8th edge after the pin rises. ``in_ready`` rises at that edge unless the FIFO is full.

Example: ``rst_core_n`` falls during a cycle with p = 0. If the synchronizer takes two edges, its
output rises at the edge that starts p = 2, the datapath reset at the next one (the third after the
pin, which starts p = 3) and the stop edge is the fourth. If it takes three, its output rises at the
edge that starts p = 3 itself, too late for that edge, so the datapath reset waits for the next one
and the stop edge is the eighth.

Beats accepted from the cycle in which ``rst_core_n`` falls are discarded by the reset. Of the beats
accepted before, each lane delivers its oldest outstanding records, those launched before the stop
edge, and the rest are flushed. How many that is depends on timing. A payload cut by the reset is lost
without a record or a count, so the aggregator resumes at a payload boundary. A beat that continues it
without ``in_sop`` is a framing error. After the release no record leaves before new traffic has
passed through the block, at least 16 cycles after the pin rises.

The book builder shares ``rst_core_n``. It keeps its credits, drops the records it holds for
reordering and starts again at lane 0, where every lane's next record has sequence 0 ("lakeshore-mdp
interface", Records and credits).

Power-on reset
~~~~~~~~~~~~~~

``rst_n`` asserts every reset at once. The clock generator holds the phase counter and every divider
at p = 3, so the divided clocks stop low and ``clk_phase`` is low, and the datapath, AXI,
configuration and record credit resets assert asynchronously. Every valid and ready output
(``in_ready``, ``rec_valid``, the AXI ready outputs, ``axi_bvalid`` and ``axi_rvalid``) is low at
once.

The release runs in a fixed order. With k the clk_core edge after the pin rises at which the clock
generator's synchronizer releases (the second or third), the parts run from these edges:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - clk_core edge
     - runs from it
   * - k + 1
     - phase counter and dividers, so this is the first common rising edge of the divided clocks, and
       ``clk_phase`` is high in the cycle after it
   * - k + 5
     - AXI slave and configuration, released by their own synchronizer at the second clk_h edge. A
       template write taken from here on lands and is kept, although the datapath is still in reset
   * - k + 9
     - record credit counters, released at the second lane_q edge, so the first credit counted is the
       one at the third. This is the second lane_q edge after k + 2, the first edge at which
       ``clk_phase`` is sampled high
   * - k + 13
     - datapath, the 15th or 16th edge after the pin

The datapath reset is held 8 clk_core edges longer than the clock generator's and is then released in
the same aligned way as after ``rst_core_n``. Edge k + 8 itself starts p = 3 but comes too late for
the register, so the datapath reset falls at k + 12. The hold makes sure the framer never samples a
``wr_credit`` left from before the reset, which a lane keeps until its first lane_h edge.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``rst_cfg_n`` passes its own synchronizer on clk_h, whose early copy asserts at the second or third
clk_h edge after the pin falls and the reset one edge later. Both release at the second or third clk_h
edge after the pin rises. The AXI ready outputs are gated with the early copy, so they drop a cycle
before the logic behind them enters reset.

``rst_cfg_n`` does not stop ingest. The configuration registers clear at the fourth or fifth clk_h
edge after the pin falls (the 10th clk_core edge at the latest), and the framer takes a beat two
clk_core edges after it is accepted at the earliest. A payload whose first beat the framer takes
before the clear keeps the configuration it sampled. Every payload whose first beat is accepted at
``in_`` from the 9th clk_core edge after the pin falls is dropped as disabled, until its feed is
enabled again over AXI. A template write answered with SLVERR because of ``rst_cfg_n`` may or may not
have reached the table, so its key must be written again.

Each reset alone
~~~~~~~~~~~~~~~~

What each reset alone does:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - item
     - ``rst_n``
     - ``rst_core_n``
     - ``rst_cfg_n``
   * - clocks
     - phase counter and dividers held at p = 3 (divided clocks low), released first
     - keep running
     - keep running
   * - traffic in flight
     - lost
     - flushed: ingest, FIFO, open payload, framer, crossbar, write bus, lookup queues, lane buffers,
       extraction and record queues
     - unaffected, but payloads framed after the clear are dropped, because every feed is then
       disabled
   * - templates
     - unknown (SRAM is not reset), and written again over AXI, which runs before the datapath
     - kept, and a template write taken during the reset lands
     - kept, but a template write still waiting is cancelled
   * - configuration, staging
     - cleared
     - kept
     - cleared (feeds disabled, protocol 0, header 0)
   * - counters
     - cleared
     - cleared
     - kept
   * - rotation, sequences, slot credits
     - restart (lane 0, sequence 0, two credits per lane)
     - restart
     - kept
   * - record credits
     - counter cleared to 0
     - kept and still counted
     - kept
   * - AXI handshake and responses
     - reset
     - unaffected
     - kept, and accepted but unanswered accesses are answered SLVERR

What the ports show:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - ``rst_n``
     - ``rst_core_n``
     - ``rst_cfg_n``
   * - ``in_ready``
     - low at once, until the datapath runs
     - low from the edge before the stop edge until the datapath runs
     - unaffected
   * - ``rec_valid``
     - low at once, and the record launched is not taken
     - a record valid before the stop edge stays valid and is taken at it, then low on every lane
     - unaffected
   * - ``rec_credit``
     - ignored
     - counted
     - counted
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low at once
     - unaffected
     - low from the second or third clk_h edge after the pin falls
   * - ``axi_bvalid``, ``axi_rvalid``
     - low at once, the access is lost
     - unaffected
     - a response already valid stays until taken
   * - ``clk_phase``
     - low
     - runs
     - runs

Floorplan
---------

The top is about 684 x 224 um (3:1), in three bands from south to north.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - band
     - height
     - contents
   * - south
     - 68 um
     - ingest pins and registers at the west end, the three FIFO macros beside them facing east (MY),
       framer and crossbar, then the write bus running east with a bus stop under each lane, and the
       record buses from each lane's south edge to their pins
   * - lanes
     - 100 um
     - eight lanes of about 72 x 100 um in one row, 12 um channels, 12 um at each end, the west end
       carrying the configuration and counter bus down to the framer
   * - north
     - 56 um
     - clock and reset pins with the clock generator and the AXI slave at the centre, each lane
       divider and the lane's copy of the datapath reset above its clock and reset pins, a template
       pair above each lane pair, and the configuration and counter bus running west from the AXI
       slave

The macros have all their pins on their west edge (M4), so each is placed in R0 or MY to face its
logic. Each template pair sits above the channel between lanes 2c and 2c+1, the left macro in MY and
the right one in R0, with the store's logic between them and halos for hold buffers. The 42 um macros
leave 14 um of the north band for halos and the ``tpl_data`` wiring down to the lanes.

Lane size
~~~~~~~~~

A lane is planned at 25,000 cells. Register-heavy ASAP7 logic takes about 0.13 um2 per cell, and scan
adds 11 to 13%, so the lane's cell area is about 25,000 x 0.13 x 1.12 = 3,640 um2. At the
specification's 52% utilization that needs 7,000 um2, and a lane of 72 x 100 um (7,200 um2) gives it
with 3% to spare. Both sizes are derived again from the first synthesis's cell area.

``FIELDS_PER_CYCLE`` was chosen at the first synthesis of the lane, which gave 26,134 cells with 3
extractors and 28,476 with 4. The lane is built with 3, the count nearer the 25,000 estimate. It
still meets the rate and the slot loop (see Slot loop and Throughput).

The lane's south edge carries the write port (164 pins) and the record port (226 pins). At one pin
every three M5 tracks (0.144 um) these 390 pins take 56 um of the 72 um edge, which sets the lane's
least width. The row of lanes is 8 x 72 + 7 x 12 = 660 um, and the 12 um left at each end gives 684 um.

South band
~~~~~~~~~~

The south edge carries 1,949 pins from west to east: ingest (141), then the record buses field by
field (instruments 256, order references 512, prices 512, quantities 256, headers 256, valid 8,
credit 8). The order is in "lakeshore-mdp interface" (South edge pin order). At one pin every seven
M5 tracks (0.336 um) they take 655 um of the edge.

Because the record pins are interleaved field by field, every lane's record spreads along the whole
edge and its wires run east and west in the south band. Placing the pins evenly and the lanes at
x = 48 + 84N um (centres), the busiest vertical cut is at about x = 318 um, under lane 3, where the
order references end and the prices begin. The wires that cross it horizontally are:

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - record bits between a lane and its pin
     - 901
   * - write bus (three segment slots)
     - about 480
   * - lookups to copies 2 and 3
     - 24
   * - ``wr_credit`` of lanes 4 to 7
     - 4
   * - configuration and counter bus (routed through the north band)
     - 0
   * - total
     - about 1,410

The horizontal layers of the top are M2, M4 and M6. M2 is left to the cells' pins and rails. Over
68 um, M4 (0.048 um pitch) has 1,416 tracks and M6 (0.064 um pitch) has 1,062, of which the power
straps (a pair of 0.288 um straps every 4.32 um) take about 18%, which leaves about 870. The cut
therefore has about 2,290 tracks, and the through wires use 62% of them. At the 70% that we accept for
through wires the band would need 60 um, so 68 um leaves about 12% for the bus stops' local wiring and
for detours.

The configuration and counter bus between ``mdp_axi`` and the framer (feed enables, protocols and
header lengths, ``count_select`` and ``count_data``, about 185 wires) would take this cut to 70% if it
ran through the south band. It runs west along the north band instead, down the 12 um at the west end
and into the framer from the west, so it crosses no busy cut of the south band. West of the centre it
shares the north band's horizontal tracks with the template write bus and the counter reads of lanes
0 to 3, about 460 wires in all. Where a template macro blocks M4 the band still has about 290 M4
tracks beside it and 720 M6 tracks over it, so the wires use less than half. The west end has about
250 M5 and 190 M7 tracks, and the bus takes less than half of them after the straps. The first global
route of the top will check these figures.

Clocking
--------

The requirements set clk_core insertion at lane flops to 595 ps, 714 ps for divided clocks, and
launch and capture insertion within 50 ps at every ratio crossing in every lane ("lakeshore-mdp
requirements", Requirements, targets). We share these out as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - budget
     - note
   * - clk_core port to each lane's three clock pins
     - 280 ps, within 10 ps of each other in a lane and within 20 ps across the lanes
     - the lane's port clock latency
   * - lane trees (clk_core, lane_h, lane_q) from pin to flop
     - at most 300 ps, the three within 30 ps of each other
     - equal depth
   * - clk_core at lane flops
     - at most 585 ps
     - 10 ps below 595
   * - divided clocks at lane flops
     - at most 585 ps
     - 129 ps below 714
   * - launch against capture at a crossing in a lane
     - at most 40 ps (10 at the pins plus 30 in the lane)
     - 10 ps below 50
   * - top's own crossing registers (framer, stores, AXI slave, datapath reset register)
     - the lane-flop arrival, within 20 ps
     - keeps crossings to the lanes within 50 ps
   * - skew of one clock across the block
     - 20 ps across lanes plus 30 ps in a lane plus 20 ps at the top's registers
     - within 100 ps

A divided clock reaches its lane pin through the clk_core tree to its divider (in the north band above
the lane), the divider register and the bypass mux. The clk_core branch to the same lane is built to
the same 280 ps, so the three pins match.

The top's trees are built in three branches after the core clock's bypass mux, which drives one
small buffer beside it. The lane branch is an H-tree laid by hand in the north band: the lanes stand
at one pitch, so a binary tree over them gives every lane the same wire, and each leaf clocks one
lane's clk_core pin and the four registers of its divider. The register branch (the top's own
registers and the FIFO SRAMs) and the clk_h branch get trees from the tree builder. A balancing
stage, run with the slow corner alone because a generated clock's latency mixes the corners when
several are loaded, then delays each lane's early clock pins to its latest one and the register and
clk_h roots to the lane flops' arrival. SRAM clock pins are taken off before the trees are built
and joined to the nearest leaf of their own tree afterwards, because the tree builder otherwise
clocks macros on a tree of their own, well ahead of the registers.

In the first built tree (run 8) the lane pins came out at 479 to 517 ps rather than 280 ps. The
lane branch alone reaches the divider registers at about 400 ps across the 620 um row, and the
divider's clock-to-output and mux add about 130 ps at SS, which the clk_core pin must match. With
the lanes' own 205 ps this puts the lane flops near 710 ps, over the 595 ps and 714 ps budgets of
the table above.

The crossings and the time each has are:

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 28

   * - path
     - launch to capture
     - time
     - note
   * - lane buffer to extraction, complete flag to extraction start
     - clk_core to lane_h
     - 0.8 ns
     - inside the lane
   * - ``wr_valid``, ``wr_last`` and ``wr_slot`` to extraction start
     - clk_core to lane_h
     - 0.8 ns
     - bypass of the complete flag, from the bus stop into the lane
   * - extraction to record queue
     - lane_h to lane_q
     - 1.6 ns
     - inside the lane
   * - ``wr_credit`` to the framer's sample register
     - lane_h to clk_core
     - 0.8 ns
     - up to about 560 um of wire, about 200 ps buffered (estimate)
   * - framer lookup to the store's register
     - clk_core to clk_core
     - 0.8 ns
     - about 630 um, east with the write bus, north over the lane pair on M7
   * - lookup queue to SRAM read
     - clk_core to clk_h
     - 0.8 ns
     - inside the store
   * - SRAM read data to the lane's template registers
     - clk_h to lane_h
     - 1.6 ns
     - 240 ps clock to output (estimate), short wire down into the lane
   * - feed configuration and ``count_select`` to the framer, ``count_data`` back
     - clk_h to clk_core, clk_core to clk_h
     - 0.8 ns
     - registered on both sides, about 550 um west along the north band and down the west end
   * - datapath reset registers to every datapath flop
     - clk_core to clk_core, clk_h, lane_h, lane_q
     - 0.8 ns
     - launched at the edge that starts p = 3. Each lane's copy sits just above its reset pins, then
       up to 140 um inside the lane. The centre copy's buffer tree runs about 510 um to the ingest
       at the west end of the south band
   * - datapath reset request and phase enable to the lane copies
     - clk_core to clk_core
     - 0.8 ns
     - at most about 310 um along the north band from the centre
   * - ``cnt_select`` to lane, ``cnt_data`` to ``mdp_axi``
     - clk_h to lane_h, lane_h to clk_h
     - 1.6 ns
     - registered on both sides

We take a buffered M6 or M7 wire in ASAP7 at the slow corner as about 35 ps per 100 um (estimate from
the layer resistance and capacitance). Every other long path above is a single wire between two
registers, so it fits its period with more than half left. The datapath reset is a buffer tree from
each copy into every datapath flop that it serves. Its tightest endpoints are the lane_q flops at
the far corners of a lane, which carry lane_q's larger uncertainty, and they have about 200 ps of
margin (estimates):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clk_core period
     - 800
   * - lane_q setup uncertainty (3% of 3.2 ns)
     - 96
   * - the lane's reset register to its ``reset_core``, ``reset_h`` and ``reset_q`` pins (clock to
       output and the short wire down from the north band), the lane's input budget
     - 200
   * - the lane's reset tree to its farthest flop (about 140 um and four buffer levels)
     - 270
   * - flop setup
     - 30
   * - margin
     - about 200

The south band's flops are farther from the centre copy, but they are clk_core flops with 24 ps of
uncertainty and no lane tree, so they have more room.

Power
-----

Lanes carry M1 and M2 rails, M5 and M6 straps, and their supply pins on M6. The top adds M5 straps over
its macros (whose supply pins are M4 stripes), M6 straps, and M7 straps that join the lanes' M6 pins.
The static drop limit at SS is 3% of 0.63 V (18.9 mV) per rail, and since the drops of the two levels
add, we give 1% (6.3 mV) to the lane and 2% (12.6 mV) to the top. The top carries the current of the
whole block from its M7 straps, including 42 mW of macro power (3 mW for each template SRAM and 6 mW for
each FIFO SRAM, 67 mA at 0.63 V, an estimate from typical-only models). The FIFO's 18 mW is concentrated
in about 25 x 34 um at the west end of the south band. A lane only spreads its own current over
72 x 100 um from M6 pins that an M7 strap reaches every few microns.

Verification
------------

The reference model (the package ``mdp_model_pkg``) follows this specification. It takes the beats as
accepted at ``in_``, the feed configuration and the templates, and gives each lane's expected records in
order and the expected counters. It has no notion of time, so the top-level testbench allows either
outcome where only timing decides:

- Records of beats accepted before ``rst_n`` or ``rst_core_n`` asserts may leave or be flushed. Those
  that leave are the oldest of their lane. Under ``rst_core_n`` the testbench checks that every lane
  stops at the same lane_q edge.
- A payload whose first beat is framed while a configuration change (a register write or
  ``rst_cfg_n``) reaches the framer is framed with either configuration. A payload whose first beat is
  accepted after the write's response uses the new one.
- A lookup that meets a template write of its key gets either template. A message whose first byte is
  accepted after the write's response gets the new one.
- The credit-stall counters, and every counter read while traffic flows, depend on timing.

The testbench's runs and the scripts that cover the review cases are listed in "lakeshore-mdp design
review".
