lakeshore-mdp interface
=======================

This is what the order-book builder, the feed aggregator, the AXI4-Lite fabric and the chip's clock
and test logic see of ``lakeshore_mdp``, and what the top sees of each ``mdp_lane``. The function
behind the ports is in "lakeshore-mdp specification".

Top ports
---------

Every port is a scalar or a packed vector. Lane N's part of a record port is bits [N*W+W-1:N*W] of
it, where W is the field's width.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 1.25 GHz clock, source of every functional clock
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz shift clock, held low outside scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - power-on reset, active low
   * - ``rst_core_n``
     - in
     - 1
     - async
     - datapath reset, active low, shared with the book builder
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``clk_phase``
     - out
     - 1
     - clk_core
     - high in the clk_core cycle that begins with the common rising edge of the divided clocks
   * - ``in_valid``
     - in
     - 1
     - clk_core
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - clk_core
     - the ingest takes the beat (registered)
   * - ``in_data``
     - in
     - 128
     - clk_core
     - payload bytes, byte j in bits [8j+7:8j], packed from byte 0
   * - ``in_bytes``
     - in
     - 5
     - clk_core
     - valid bytes in the beat, 1 to 16, below 16 only with ``in_eop``
   * - ``in_feed``
     - in
     - 4
     - clk_core
     - feed ID, constant through a payload
   * - ``in_sop``, ``in_eop``
     - in
     - 1 each
     - clk_core
     - first and last beat of a payload (both on a single-beat payload)
   * - ``rec_instrument``
     - out
     - 256
     - lane_q_N
     - record field 0, 32 bits per lane
   * - ``rec_order_ref``
     - out
     - 512
     - lane_q_N
     - record field 1, 64 bits per lane
   * - ``rec_price``
     - out
     - 512
     - lane_q_N
     - record field 2, 64 bits per lane
   * - ``rec_quantity``
     - out
     - 256
     - lane_q_N
     - record field 3, 32 bits per lane
   * - ``rec_header``
     - out
     - 256
     - lane_q_N
     - record header, 32 bits per lane
   * - ``rec_valid``
     - out
     - 8
     - lane_q_N
     - lane N's record is on the port
   * - ``rec_credit``
     - in
     - 8
     - lane_q_N
     - one record credit for lane N at each lane_q edge where it is high
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - clk_h
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - clk_h
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - clk_h
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - clk_h
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - clk_h
     - read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture setup, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36 each
     - scan_clk
     - chains 4N to 4N+3 run through lane N, chains 32 to 35 through the top's own flops

AXI4-Lite has no PROT signals. In the RTL ``scan_in`` and ``scan_en`` are unread and ``scan_out`` is
low, because the chains are stitched after placement.

Clock phase at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The divided clocks are not ports. A neighbour phases its own logic from ``clk_phase``. If
``clk_phase`` is sampled high at clk_core edge k, the divided clocks rose together at edge k-1, so
every lane_q rises at edges k-1+4m and clk_h at edges k-1+2m. The record ports and credits of all
eight lanes are therefore sampled at the same clk_core edges. ``clk_phase`` is low during ``rst_n``
and in scan mode.

Port timing
~~~~~~~~~~~

Each port group's budget counts from a clock point inside the block, not from the clock pin. For
``clk_core``, ``clk_h`` and ``scan_clk`` that point is the clock pin of a reference register: the
register of that clock whose arrival is nearest the clock's mean arrival over the top's registers,
at each corner. The records and credits count from their lane's ``lane_q_N`` source, the clock
mux of the lane's divider. The table gives each point's clock latency from the clock pin
(``clk_core``, or ``scan_clk`` in shift mode), late at the slow corner and early at the fast.
With a budget of max M / min m at a point of latency L, and T the period of the group's clock:

- an input may reach its pin up to L(SS) + M after the clock edge at the pin, and must not change
  before L(FF) + m after it;
- an output reaches its pin by T + L(SS) - M after the edge that launches it, and does not change
  before L(FF) - m after that edge.

The hand-off SDCs of the top carry the same budgets with these latencies written out. The figures
come from the layout of the run that the table names; the README gives that run's sign-off.

.. include:: port_timing.rst

Scan mode
~~~~~~~~~

The chip's test logic must keep these rules, because the clock bypass muxes switch on ``scan_mode``
and the dividers take their held phase only from a clock edge:

- ``clk_core`` and ``scan_clk`` are held low from 1.6 ns before each change of ``scan_mode`` until
  1.6 ns after it. A lane's bypass muxes take their shift clock from the core clock trunk, which
  still carries a clk_core pulse until about 1.2 ns after it rises at the pin, and ``scan_mode``
  must reach every mux and the phase logic before the next clock edge.
- While ``scan_mode`` is high, ``scan_clk`` pulses at least once before ``scan_mode`` falls again,
  so that the phase counter and every divider take the phase at which they are held.
- Functional operation after a scan test begins with ``rst_n`` low when ``scan_mode`` falls for the
  last time, and ``rst_n`` is released afterwards, because shift leaves the registers at the shifted
  values. Capture between shifts needs no reset.

Ingest
------

A beat is transferred at a clk_core edge where ``in_valid`` and ``in_ready`` are both high. The
aggregator keeps a beat and its sideband stable until it is taken. ``in_ready`` is a register, and the
ingest has skid room for the beats offered while it falls. A payload is contiguous from ``in_sop`` to
``in_eop`` with one ``in_feed``. Gaps (``in_valid`` low) are allowed anywhere. The framing rules and
what a broken sequence does are in the specification.

Records and credits
-------------------

A record leaves lane N when ``rec_valid[N]`` is high at a lane_q edge. The lane raises ``rec_valid``
only with a credit in hand. Its credit counter (4 bits) starts at 0 after ``rst_n``. Each lane_q edge
with ``rec_credit[N]`` high adds one credit, and each edge at which a record leaves spends one, so a
credit in the same edge as a leaving record leaves the count unchanged, and the next record can follow
at once. A record waiting for a credit is on the port from the lane_q edge that brings the credit.
With one credit returned every lane_q cycle, a lane sends one record every lane_q cycle. The
book builder never has more than 15 credits outstanding. ``rst_core_n`` keeps the count, and credits
returned while it is asserted are counted. Only ``rst_n`` clears the count. While ``rec_valid`` is
low the record fields are not specified.

After ``rst_n`` the credit counters count from the second lane_q edge after the first clk_core edge
at which ``clk_phase`` is sampled high. With that edge called s, the first credit counted is the one
at edge s+7, and a credit offered at an earlier edge (at s+3, for example) is ignored, so the book
builder must count its credits from s+7 too.

The record order across lanes is the rotation 0, 2, 4, 6, 1, 3, 5, 7, so the book builder restores the
message order by taking one record from each lane in that order.

``rst_core_n`` restarts the rotation, so the book builder takes it too. Every lane stops at the same
lane_q edge, the stop edge, which is the common rising edge at which the whole datapath enters reset
("lakeshore-mdp specification", Resets). A record valid before the stop edge stays valid up to it and
is taken there. No record is launched at the stop edge, the rest are flushed, and no record follows
until new traffic has passed through the block after the release. The book builder must:

- keep its credit count through ``rst_core_n``, take every record offered and keep returning credits,
  because the lanes' credit counters are cleared only by ``rst_n``
- treat every record taken before the pin rises as older than the reset, and drop every such record
  it still holds for reordering
- once the pin has risen, start the rotation again at lane 0, where every lane's next record has
  sequence 0

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - content
   * - ``rec_instrument``
     - 32
     - field 0
   * - ``rec_order_ref``
     - 64
     - field 1
   * - ``rec_price``
     - 64
     - field 2
   * - ``rec_quantity``
     - 32
     - field 3
   * - ``rec_header``
     - 32
     - see below

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - header bits
     - name
     - content
   * - [31:28]
     - feed
     - the payload's ``in_feed``
   * - [27:26]
     - protocol
     - the feed's protocol when its payload was framed
   * - [25:20]
     - type
     - bits [5:0] of message byte 2, or 0 when ``bad_framing``
   * - [19:13]
     - length
     - message length L, or 0 when ``bad_framing``
   * - [12]
     - bad_framing
     - framing error, all four fields zero
   * - [11]
     - bad_field
     - at least one enabled field ran past the message length and reads zero (never set with
       ``bad_framing``)
   * - [10:0]
     - sequence
     - the lane's record number, from 0 after ``rst_n`` or ``rst_core_n``, modulo 2048

Template format
~~~~~~~~~~~~~~~

A template is 128 bits, four descriptors of 32 bits. Descriptor i is bits [32i+31:32i] and gives
record field i. The template key is {protocol[1:0], type[5:0]}.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - name
     - meaning
   * - [5:0]
     - offset
     - first byte of the field in the message (byte 0 is the first length byte)
   * - [8:6]
     - width_m1
     - field width in bytes minus 1 (1 to 8 bytes)
   * - [9]
     - little
     - 1 for little-endian, 0 for big-endian (first byte most significant)
   * - [10]
     - signed
     - 1 to sign-extend to the record field's width, 0 to zero-extend
   * - [11]
     - enable
     - 0 makes the field zero, and it never flags ``bad_field``
   * - [31:12]
     - reserved
     - written as zero, ignored by the lanes

Example: descriptor 0x00000BC4 (offset 4, width 8, little-endian, enabled) for the order reference
takes message bytes 4 to 11, byte 11 most significant. In a 10-byte message it runs past the length,
so the order reference reads zero and the record has ``bad_field`` set.

AXI4-Lite
---------

The slave runs on clk_h, with 16-bit byte addresses and 32-bit registers. It serves one access at a
time. The idle slave picks an access at a clk_h edge, the write when both its halves are valid, else a
valid read, and takes it at the next edge. The ready outputs (``axi_awready`` and ``axi_wready``
together for a write) are high in the cycle before that edge. The two low address bits are ignored.
Responses are OKAY (0) or SLVERR (2), and a read with SLVERR returns 0. A counter read takes at least
two clk_h cycles, and a template write is answered only after the template has been written to all
four table copies.

.. list-table::
   :header-rows: 1
   :widths: 20 24 8 48

   * - address
     - register
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4D445031
   * - 0x0004
     - STATUS
     - RO
     - [0] template write pending. It always reads 0, because the slave answers TEMPLATE_WRITE only
       after the write and serves one access at a time
   * - 0x0100 + 4f
     - FEED_CONFIG[f], f = 0 to 15
     - RW
     - [0] enable, [5:4] protocol, [13:8] header bytes, other bits read 0, cleared by ``rst_cfg_n``
   * - 0x0200 + 4i
     - TEMPLATE_DATA[i], i = 0 to 3
     - RW
     - staged template, descriptor i, all 32 bits read back as written, cleared by ``rst_cfg_n``
   * - 0x0210
     - TEMPLATE_WRITE
     - WO
     - [7:0] key, writes the staged template to the four table copies, then answers
   * - 0x1000 + 0x10n + 4k
     - LANE_COUNT[n][k], n = 0 to 7
     - RO
     - lane n's counter k: 0 messages extracted, 1 records, 2 bad records (``bad_framing`` or
       ``bad_field``), 3 credit-stall lane_q cycles (32 bits)
   * - 0x2000 + 4f
     - FEED_ERRORS[f]
     - RO
     - framing errors of feed f (16 bits, upper bits read 0)
   * - 0x2040 + 4f
     - FEED_DROPS[f]
     - RO
     - payloads of feed f dropped while it was disabled (16 bits)
   * - 0x2080
     - BEATS
     - RO
     - beats framed, dropped or not (32 bits)
   * - 0x2084
     - MESSAGES
     - RO
     - messages granted a lane, good or bad (32 bits)

Write strobes apply per byte to the RW registers, and a write with no strobe set to an RW register
changes nothing and answers OKAY. A write to TEMPLATE_WRITE needs ``axi_wstrb[0]``, and without it
nothing is written and the answer is SLVERR. Every other case answers SLVERR with no effect: an
unmapped address, a write to a RO register and a read of TEMPLATE_WRITE. Counters wrap. ``rst_n`` and
``rst_core_n`` clear them, ``rst_cfg_n`` does not.

Example: to load template {protocol 1, type 5}, write the four descriptors to 0x0200 to 0x020C, then
write 0x45 to 0x0210 and wait for its response. A message whose first byte is accepted at ``in_`` after
that response is extracted with the new template.

South edge pin order
--------------------

Ingest and records share the long south edge in the order of the neighbours' pins. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 10 50 10

   * - order
     - pins (bit 0 first in each bus)
     - count
   * - 1
     - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``, ``in_feed[3:0]``, ``in_bytes[4:0]``,
       ``in_data[127:0]``
     - 141
   * - 2
     - ``rec_instrument[255:0]`` (lane 0 to lane 7)
     - 256
   * - 3
     - ``rec_order_ref[511:0]``
     - 512
   * - 4
     - ``rec_price[511:0]``
     - 512
   * - 5
     - ``rec_quantity[255:0]``
     - 256
   * - 6
     - ``rec_header[255:0]``
     - 256
   * - 7
     - ``rec_valid[7:0]``
     - 8
   * - 8
     - ``rec_credit[7:0]``
     - 8

So the records are interleaved field by field, not lane by lane: all eight instruments come first,
then all order references, and so on. The AXI4-Lite ports, ``clk_core``, ``scan_clk``, ``clk_phase``,
the three resets and the scan ports enter on the north edge, clocks and resets at the centre.

Lane ports
----------

``mdp_lane`` has one parameter, ``FIELDS_PER_CYCLE``. The lane is built with 3, and 4 is also
supported. Its resets are active high. ``reset_core``, ``reset_h`` and ``reset_q`` all carry the
block's datapath reset, a clk_core register that changes only at the edge that starts p = 3 (and at
once under ``rst_n``). The lane's clk_core, lane_h and lane_q logic samples it at the next edge, a
common rising edge, so the whole lane enters and leaves reset at one edge, the same in every lane.
``reset_credit`` is synchronous to lane_q and asserts at once under ``rst_n``. ``rec_valid`` is
forced low while ``reset_credit`` is high, so it drops at once under ``rst_n``. ``reset_q`` does not
force it: under ``rst_core_n`` alone a record already valid stays valid until the common edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 56

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``clk_core``, ``lane_h``, ``lane_q``
     - in
     - 1 each
     -
     - the lane's three clocks, in phase
   * - ``reset_core``
     - in
     - 1
     - clk_core
     - datapath reset (``rst_n`` or ``rst_core_n``) for the clk_core logic
   * - ``reset_h``
     - in
     - 1
     - clk_core to lane_h
     - the same reset for the lane_h logic
   * - ``reset_q``
     - in
     - 1
     - clk_core to lane_q
     - the same reset for the lane_q logic, except the record credit counter
   * - ``reset_credit``
     - in
     - 1
     - lane_q
     - from ``rst_n`` only, resets the record credit counter and holds ``rec_valid`` low
   * - ``wr_valid``
     - in
     - 1
     - clk_core
     - a segment of a message for this lane
   * - ``wr_slot``
     - in
     - 1
     - clk_core
     - buffer half
   * - ``wr_base``
     - in
     - 6
     - clk_core
     - slot byte address of the segment's first byte
   * - ``wr_count``
     - in
     - 5
     - clk_core
     - bytes in the segment, 0 to 16 (0 only with ``wr_last``)
   * - ``wr_data``
     - in
     - 128
     - clk_core
     - byte j goes to the slot address a with a mod 16 = j
   * - ``wr_last``
     - in
     - 1
     - clk_core
     - the message ends with this segment
   * - ``wr_length``
     - in
     - 7
     - clk_core
     - with ``wr_last``: message length, 0 with ``wr_bad``
   * - ``wr_bad``
     - in
     - 1
     - clk_core
     - with ``wr_last``: framing error
   * - ``wr_feed``, ``wr_protocol``, ``wr_type``
     - in
     - 4, 2, 6
     - clk_core
     - with ``wr_last``: header fields (type 0 with ``wr_bad``)
   * - ``wr_credit``
     - out
     - 1
     - lane_h
     - toggles once each time extraction of a slot starts
   * - ``tpl_valid``, ``tpl_slot``, ``tpl_data``
     - in
     - 1, 1, 128
     - clk_h to lane_h
     - the template for a slot, straight from the store's SRAM into that slot's template register
   * - ``cnt_select``
     - in
     - 2
     - clk_h
     - 0 messages extracted, 1 records, 2 bad records (``bad_framing`` or ``bad_field``), 3
       credit-stall cycles
   * - ``cnt_data``
     - out
     - 32
     - lane_h
     - the selected counter, valid at the second clk_h edge after ``cnt_select`` changes, then follows
       the counter one lane_h edge late
   * - ``rec_valid``, ``rec_instrument``, ``rec_order_ref``, ``rec_price``, ``rec_quantity``,
       ``rec_header``
     - out
     - 1, 32, 64, 64, 32, 32
     - lane_q
     - the record port, as at the top
   * - ``rec_credit``
     - in
     - 1
     - lane_q
     - record credit
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan_clk
     - the lane's four chains

Slots are written and extracted strictly alternately, from slot 0 after reset. The framer holds two
credits per lane and samples ``wr_credit`` on clk_core. A change of the sample returns one credit, and
both sides start from 0. After ``rst_n`` the framer leaves reset only after every lane's ``reset_h``
has acted, so it never samples a ``wr_credit`` left from before the reset.

The lane has two template registers, one per slot, and ``tpl_slot`` selects the one written. Extraction
of slot s starts at the first lane_h edge at which all of these hold:

- its message is complete, or its last segment is at the pins (``wr_valid`` and ``wr_last`` high,
  ``wr_slot`` = s) and is written at that edge
- its template is in its register, or arrives at that edge (``tpl_valid`` high, ``tpl_slot`` = s)
- no extraction started at the previous lane_h edge
- fewer than 4 records (3 with ``FIELDS_PER_CYCLE`` = 4) whose extraction has started have not yet
  left the record port (a record that leaves at that edge still counts)

The fields are captured two lane_h cycles later (one with ``FIELDS_PER_CYCLE`` = 4), and the buffer
holds the last segment's bytes from the start edge on. With 3 the first cycle extracts the quantity
and the second fields 0 to 2.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - template write and a lookup of the same key
     - a lookup read before the write's clk_h cycle gets the old template, one read after it gets the
       new one, and the four copies change in the same cycle. A message whose first byte is accepted at
       ``in_`` after the write's response gets the new template, and one whose first byte is accepted
       earlier may get either. Other keys are unaffected
   * - template write while every store is reading
     - the write waits at most 16 clk_h cycles, then takes one cycle in which no store reads, and
       each store's lookups slip by one cycle
   * - FEED_CONFIG write and a payload of that feed
     - the framer samples the configuration at the payload's first beat. A payload whose first beat is
       accepted after the write's response uses the new value, and one accepted before may use either
   * - counter read and counting
     - the value is that of one clk_core or lane edge between the read's acceptance and its response,
       with all bits from the same edge. Counts at other edges of that window may or may not be in it
   * - write and read waiting together (AW, W and AR valid)
     - the write goes first when all three are valid at the edge at which the slave picks, then the
       read. A read picked at an earlier edge goes first and returns the value before the write
   * - AW without W, or W without AW, and a read
     - the read is served, and the write is taken once both halves are valid
   * - TEMPLATE_DATA write, then TEMPLATE_WRITE
     - served in order, so TEMPLATE_WRITE uses the staged data as last written
   * - record credit in the edge a record leaves
     - the count is unchanged, and the next record may be on the port from that edge
   * - ``rst_core_n`` and the ingest
     - beats accepted from the cycle ``rst_core_n`` falls are discarded. ``in_ready`` is low from the
       edge before the stop edge until the datapath runs again. The open payload is lost without
       record or count
   * - ``rst_core_n`` and a record on the port
     - every lane stops at the stop edge. A record valid before it stays valid up to it and is taken
       there, and the lane spends its credit. No record is launched at the stop edge, records still
       queued are flushed, and credits arriving meanwhile are counted
   * - ``rst_core_n`` and a counter read
     - the read returns the value before the clear, or a count since the clear
   * - datapath reset and a template write
     - the SRAM write path is outside the datapath reset. A TEMPLATE_WRITE taken while ``rst_core_n``
       holds the datapath in reset, or in the first AXI cycle after ``rst_n`` (the AXI slave runs
       before the datapath), completes and is kept, and is answered OKAY after it has landed. A
       message whose first byte is accepted after the response gets the new template
   * - ``rst_cfg_n`` and an AXI access
     - an access accepted but not answered is answered SLVERR (a read with data 0). A response already
       valid stays valid until taken. The ready signals are low while the configuration reset lasts
   * - ``rst_cfg_n`` and a template write
     - a write still waiting is cancelled and answered SLVERR. A write answered SLVERR may or may not
       have reached the table, so the key must be written again
   * - ``rst_n`` and any port
     - ``in_ready``, ``rec_valid``, the AXI ready and valid outputs and ``clk_phase`` go low at once.
       A record or response on the port is not taken, an AXI access in flight is lost, and credits
       are cleared and counted again from the edge given in Records and credits. The neighbours
       share ``rst_n`` and restart with it
   * - lane write and extraction of the same slot
     - cannot meet, because the framer writes a slot only with its credit, and the credit returns when
       extraction starts. The lane buffer asserts it
