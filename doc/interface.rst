Interface
=========

This page gives what can be seen at the ports and registers of the top,
``courser_tfe``, and of the lane partition, ``tfe_lane``, in enough detail to
verify the block from it. The arithmetic behind the values is defined in the
specification (sections Lane arithmetic and Core arithmetic); the numbers
quoted here assume ``TIMING_BITS`` = 6, so ``RESULT_BITS`` = 2 x 6 + 12 = 24.

Top ports
---------

``<k>`` runs from 0 to 7. Every port is a scalar or a packed vector.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``lane<k>_smp_data``
     - in
     - 256
     - lane k
     - south, under lane k
     - one beat of samples, see Sample beat
   * - ``lane<k>_smp_valid``
     - in
     - 1
     - lane k
     - south, under lane k
     - the beat is valid
   * - ``lane<k>_frw_word``
     - out
     - 32
     - lane k
     - south, under lane k
     - delay and rate word for the Farrow resampler
   * - ``lane<k>_frw_strobe``
     - out
     - 1
     - lane k
     - south, under lane k
     - high for one lane cycle with each new word, equal to the last or not
   * - ``clk_a``
     - in
     - 1
     -
     - south centre
     - sample clock A, 1.125 GHz
   * - ``clk_b``
     - in
     - 1
     -
     - south centre
     - sample clock B, 750 MHz, asynchronous to ``clk_a``
   * - ``scan_clk``
     - in
     - 1
     -
     - south centre
     - scan shift clock, 200 MHz
   * - ``clk_core``
     - in
     - 1
     -
     - north centre
     - core clock, 1.0 GHz, asynchronous to both sample clocks
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north centre
     - core reset, active low
   * - ``rst_lane_n``
     - in
     - 8
     - async
     - north, bit k nearest lane k
     - bit k resets lane k, active low
   * - ``pkt_in_data``
     - in
     - 32
     - clk_core
     - north centre
     - request stream data
   * - ``pkt_in_valid``
     - in
     - 1
     - clk_core
     - north centre
     - request word valid
   * - ``pkt_in_ready``
     - out
     - 1
     - clk_core
     - north centre
     - request word accepted when valid and ready are both high
   * - ``pkt_out_data``
     - out
     - 32
     - clk_core
     - north centre
     - response stream data
   * - ``pkt_out_valid``
     - out
     - 1
     - clk_core
     - north centre
     - response word valid
   * - ``pkt_out_ready``
     - in
     - 1
     - clk_core
     - north centre
     - response word taken when valid and ready are both high
   * - ``test_mode``
     - in
     - 1
     - static
     - north, east
     - scan test; low in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north, east
     - shift enable
   * - ``scan_in``
     - in
     - 40
     - scan_clk
     - north, see below
     - chain inputs: bits 4k+3 to 4k are lane k's chains, bits 39 to 32 the top's own
   * - ``scan_out``
     - out
     - 40
     - scan_clk
     - north, see below
     - chain outputs, numbered as ``scan_in``

The lane clock of lane k is ``clk_a`` or ``clk_b``, chosen by bit k of the
applied clock select (register ``CLK_SEL``). ``lane<k>_smp_*`` are sampled, and
``lane<k>_frw_*`` launched, on the rising edge of that clock. In the RTL the
scan outputs are tied low and the scan inputs are unused. The chains are
added in the layout, four in each lane and eight in the top's own logic.

Every signal pin is on M5. The edges above are those of the routed top's
abstract (run handoff-8). "North centre" is the gap between the two middle
SRAM pairs, and a lane's chain ports (bits 4k+3 to 4k) lie with its
``rst_lane_n`` bit in the north gap nearest lane k, while the top's own chain
ports (bits 39 to 32) lie in the centre gap. The top's supply pins are its M8
and M9 straps, and the DSP must feed them at the bump sites of the hand-off's
bump file (specification, Power).

Lane partition ports
--------------------

``tfe_lane`` has the top's lane ports without the ``lane<k>_`` prefix, and the
following. ``W`` is ``RESULT_BITS``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``smp_data``, ``smp_valid``
     - in
     - 256, 1
     - lane
     - south
     - sample beat
   * - ``frw_word``, ``frw_strobe``
     - out
     - 32, 1
     - lane
     - south
     - Farrow word
   * - ``clk_a``, ``clk_b``, ``scan_clk``
     - in
     - 1 each
     -
     - south centre
     - clocks
   * - ``clk_sel``
     - in
     - 1
     - async
     - north
     - 0 selects ``clk_a``, 1 selects ``clk_b``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - lane reset, active low
   * - ``res_tone_re``, ``res_tone_im``, ``res_power``
     - out
     - W each
     - lane
     - north
     - held block result
   * - ``res_toggle``
     - out
     - 1
     - lane
     - north
     - flips when a new result is held
   * - ``upd_word``
     - in
     - 32
     - clk_core
     - north
     - word from the core, stable while a transfer is open
   * - ``upd_req``
     - in
     - 1
     - clk_core
     - north
     - request toggle
   * - ``upd_ack``
     - out
     - 1
     - lane
     - north
     - acknowledge toggle
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, scan_clk
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan_clk
     - north
     - the lane's four chains

The lane's supply pins are its M6 straps, which the top's M7 straps cross
(run lane-signoff-7).

Sample beat
-----------

A beat holds eight samples of each polarization. Sample n (0 is the earliest)
of polarization p is ``smp_data[128*p + 16*n +: 16]``, with I in the upper byte
and Q in the lower byte, both in two's complement. There is no back-pressure.
A beat with ``smp_valid`` low is ignored: it is not counted, and the last
sample of the previous valid beat stays the neighbour of the next valid beat's
sample 0. After a lane reset that neighbour is zero, so the first block pairs
sample 0 of its first beat with a zero sample.

Block results
-------------

After 256 valid beats the lane moves its three block totals into the held
result registers and flips ``res_toggle``, on the sixth lane-clock edge after
the edge that samples the block's last valid beat. The totals of the next
block start with the next valid beat, so a lane fed a valid beat every cycle
retires one block every 256 lane cycles. The held values do not change for at
least 256 lane cycles after the toggle.

Farrow word
-----------

``frw_word[31:12]`` is the delay, a fraction of a symbol in units of
2^-20 symbol, modulo one symbol. ``frw_word[11:0]`` is the rate in two's
complement, in units of 2^-12 symbol per block. ``frw_strobe`` is high for the
one lane cycle in which a new word first appears on ``frw_word``; the word
then holds until the next strobe. Both are zero after a lane reset.

Each update reaches the lane by a two-phase handshake. The core changes
``upd_word`` only while its synchronized ``upd_ack`` equals ``upd_req``, and
then flips ``upd_req``. The lane synchronizes ``upd_req`` with two flip-flops;
when the synchronized value differs from ``upd_ack`` it captures ``upd_word``
and sets ``upd_ack`` to the synchronized value. The captured word reaches
``frw_word``, with ``frw_strobe``, two lane cycles after the capture.

Lane clock select
-----------------

A change of bit k of the applied select moves lane k to the other sample
clock through a glitch-free mux. The old clock stops within three of its own
cycles, then the new clock starts within three of its cycles, and no pulse
shorter than half a ``clk_a`` period appears. The lane requires its
``clk_sel`` input to stay unchanged for at least 16 ns after each change;
the register file enforces this by applying select changes no closer than 16
core cycles apart (see ``CLK_SEL``). In ``test_mode`` both sample clocks are
gated off and the lane runs on ``scan_clk``. The specification derives these
times (section Lane clock mux).

Packet streams
--------------

Both streams are 32-bit valid/ready streams on ``clk_core``. A word moves in a
cycle in which valid and ready are both high. The sender holds valid and data
unchanged until the word moves. Packets are executed strictly one at a time,
in arrival order, and every request packet gets exactly one response packet,
in the same order.

A request starts with a header word. Its length follows from the opcode.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:24
     - reserved, must be 0 (ignored)
   * - 23:16
     - tag, returned in the response
   * - 15:0
     - address

.. list-table:: Opcodes
   :header-rows: 1

   * - opcode
     - name
     - request words
     - response words when status is 0
   * - 0x1
     - ``WRITE``
     - header, data
     - header
   * - 0x2
     - ``READ``
     - header
     - header, data
   * - 0x3
     - ``HIST_READ``
     - header
     - header, entry bits 31:0, entry bits 63:32

A response header carries the request's opcode, tag and address, with the
status in bits 27:24. A response with a non-zero status is the header alone.

.. list-table:: Status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - unknown opcode; only the header word was consumed
   * - 2
     - no such address, or a write to a read-only register; nothing changed
   * - 3
     - ``WINDOW`` value other than 1, 2, 4, ..., 256; nothing changed

For ``HIST_READ`` the address holds the lane in bits 10:8 and the SRAM row in
bits 7:0; bits 15:11 must be zero (status 2 otherwise). The entry is returned
as it stands in the SRAM (see History entry).

A write takes effect at the end of its execute cycle, which is the cycle
before its response header is presented. A ``READ`` executes in the third
cycle after its header is accepted and returns the register as it stood in
the cycle before its execute cycle. The actions that a write starts
(the lane clears of ``WINDOW``, the recompute of ``COMMIT`` and the
matrix-dirty flag of ``M`` and ``WEIGHT``) follow one cycle later, so a later
packet sees the register and the action both. ``pkt_in_ready`` is low while a
packet is being executed or answered, so a full output stream stalls the
input stream. ``pkt_in_ready`` and ``pkt_out_valid`` are also forced low by
the core reset itself, from the moment ``rst_core_n`` is asserted. A response
that is being presented at that moment is abandoned.

Registers
---------

Addresses are word addresses. All registers are 32 bits; unused bits read as
zero and are ignored on write. Every register is reset by ``rst_core_n``
except ``CLK_SEL`` (see Resets).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x54464531
     - block identifier
   * - 0x0001
     - ``LANE_ENABLE``
     - RW
     - 0
     - bits 7:0, lanes that receive words
   * - 0x0002
     - ``CLK_SEL``
     - RW
     - 0
     - bits 7:0, requested clock select per lane (1 is ``clk_b``)
   * - 0x0003
     - ``WINDOW``
     - RW
     - 256
     - bits 8:0, window length N: 1, 2, 4, 8, 16, 32, 64, 128 or 256, the
       lengths at which the fit is exact for a phase common to every lane
       and block (specification, section Fit matrix). Any other value
       answers status 3 and changes nothing. Every accepted write clears all
       lanes. Only bits 8:0 are checked, so 0x201 gives N = 1, and 0x200 and
       0x003 answer status 3.
   * - 0x0004
     - ``COMMIT``
     - WO
     -
     - any write ends the matrix update and, with the matrix dirty, starts a
       recompute of theta; reads 0
   * - 0x0005
     - ``STATUS``
     - RO
     - 0
     - 7:0 window full per lane; 15:8 applied clock select; 23:16 lane started;
       24 matrix dirty; 25 recompute pending or running; 26 words enabled
       (``LANE_ENABLE`` not zero, every enabled lane's window full, matrix
       clean, no recompute pending or running)
   * - 0x0006
     - ``START_LO``
     - RW
     - 0
     - bits 31:0 of the 44-bit start phase
   * - 0x0007
     - ``START_HI``
     - RW
     - 0
     - bits 11:0, bits 43:32 of the start phase
   * - 0x0008 + k
     - ``RESULTS<k>``
     - RO
     - 0
     - results seen from lane k while neither ``rst_core_n`` nor
       ``rst_lane_n[k]`` is asserted, dropped ones included, modulo 2^32
   * - 0x0010 + k
     - ``WORDS<k>``
     - RO
     - 0
     - words sent to lane k, modulo 2^32. The copies of ``upd_ack`` into
       ``upd_req`` during a lane reset are not counted.
   * - 0x0018 + k
     - ``HIST<k>``
     - RO
     - 0
     - 7:0 next history row of lane k, advanced at the history write;
       16:8 fill count, which follows six core cycles later, when the window
       sums take the event
   * - 0x0020 + 16r + c
     - ``M<r>_<c>``
     - RW
     - 0
     - fit matrix entry, row r (0 delay, 1 drift, 2 skew), column c (0 to 7: S0 of
       lane c; 8 to 15: S1 of lane c - 8); signed, 24 fraction bits
   * - 0x0050 + k
     - ``WEIGHT<k>``
     - RW
     - 0
     - bits 7:0, skew weight of lane k, signed, 4 fraction bits; reads
       return bits 7:0 zero-extended
   * - 0x0058 + k
     - ``OFFSET<k>``
     - RW
     - 0
     - expected phase offset of lane k in symbols, signed, 16 fraction bits
   * - 0x0060 + k
     - ``PHASE<k>``
     - RO
     - 0
     - bits 31:0 of lane k's unwrapped phase

Any other address answers status 2.

A write to ``M<r>_<c>`` or ``WEIGHT<k>`` sets the matrix-dirty flag, which
stops all words. The flag is cleared at the end of a recompute that started
after a ``COMMIT``, provided that no write to ``M`` or ``WEIGHT`` came after
that ``COMMIT``. A write during the recompute therefore leaves the flag set
until the next ``COMMIT`` has been recomputed.

A write to ``CLK_SEL`` records the request at once. Bit k of the applied
select follows the request, but only when at least 16 core cycles have
passed since it last changed and neither ``rst_core_n`` nor ``rst_lane_n[k]``
is asserted. A change requested during one of the two resets is applied
after that reset ends. With both asserted, the requested and the applied bit
k go to 0 at once, whatever the hold.

A change of the applied select clears lane k (see Lane clear). In addition,
the first result of lane k that arrives after that clear has ended is
dropped. Results that arrive during the clear are dropped by the clear and do
not count as this one, because a block that completes during the switch can
span both clocks. The drop is armed by the change of the applied select, so a
lane reset at any time between the change and that result cancels it, also
during the select's own clear. Resets affect this drop as given under Resets.

History entry
-------------

Each lane's SRAM row holds one block.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - unwrapped phase bits 23:0 (8 integer and 16 fraction bits of a symbol)
   * - 36:24
     - ``tone_re``, rounded to 13 bits
   * - 49:37
     - ``tone_im``, rounded to 13 bits
   * - 63:50
     - ``power``, rounded to 14 bits

The history is written only by the fit pipeline, at the row given by
``HIST<k>`` bits 7:0, which then advances by one modulo 256. A row that has
never been written since power-up returns an unknown value.

Words
-----

After each result of lane k has been applied to the window sums and to theta,
a word for lane k is built, provided that lane k is enabled, every enabled
lane's window is full, the matrix is not dirty and no recompute is pending.
Every lane with a full window contributes to theta, enabled or not.
``LANE_ENABLE`` only chooses the lanes that receive words and the lanes whose
windows must be full.

Results are applied one at a time, in the order in which the arbiter grants
them (round robin from the lane after the last granted one), at most one
every eight core cycles, because the estimator takes a result only in every
eighth core cycle. It does so whatever the state of a lane clear or a
recompute, so no result waits for either. A word therefore reflects every
result granted before it.

Lane clear
----------

A lane clear of lane k drops lane k's results in flight and its pending
result, takes lane k's sums out of theta, clears its fill count and window
sums, and marks it not started (its next phase is placed by the start rule).
The fill count and sums are cleared within 70 core cycles of the clear's
start, and ``STATUS`` shows the lane's window not full from the start. The
clear does not touch the other lanes' results or words. The arbiter grants
no result of a lane under clear, nor of a lane whose sums have not yet left
theta. The lane's phase
(``PHASE<k>``) and its next history row (``HIST<k>`` bits 7:0) are kept.
Only a core reset sets them to zero.

A clear of lane k lasts 32 core cycles from a change of its applied clock
select. A write to ``WINDOW`` clears every lane for 32 core cycles. A lane
reset clears lane k while ``rst_lane_n[k]`` is asserted and for 32 core
cycles after the core has seen it released. Results that arrive during a
clear are dropped, and ``RESULTS<k>`` still counts them.

A core reset starts no clear, because it resets the same state itself. A
lane reset that ends while the core is in reset is therefore followed by no
clear.

A result that has passed the unwrap when a clear starts may still move
``PHASE<k>`` and write its history row, advancing ``HIST<k>`` bits 7:0, while
its sums are dropped. Whether it does depends on the cycle in which the clear
starts, so a check must accept both outcomes.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``HIST_READ`` while the fit pipeline uses the same SRAM
     - the pipeline goes first; the read waits at most two cycles for each
       result in flight, and returns the row as it stands in the cycle of the
       read, so a row written in the same event window may be read before or
       after the write (the order is free); a recompute does not delay it
   * - a new word for lane k while a transfer to lane k is open
     - the word is kept, replacing any earlier kept word, and sent when
       ``upd_ack`` returns; an intermediate word can be skipped but the latest
       is always delivered
   * - a ``CLK_SEL`` write within 16 cycles of the last applied change
     - the latest request is applied when the 16 cycles end
   * - a ``COMMIT`` with the matrix clean
     - nothing changes, and words go on
   * - a ``COMMIT`` while a recompute is pending or running
     - a pending one serves it; a running one serves it too, unless ``M`` or
       ``WEIGHT`` was written after the running one started, and then one
       more follows. Results are applied meanwhile, and no word is sent until
       the last recompute has finished
   * - the start of a lane clear while a recompute is pending or running
     - the clear takes the lane out of theta and the recompute goes on; theta
       after it equals a recompute from the sums
   * - a ``WINDOW`` write or ``COMMIT`` with results in flight
     - the results in flight are applied, or dropped as for a clear; theta
       after the recompute equals a recompute from the sums
   * - a write to ``M``, ``WEIGHT`` or ``OFFSET`` with results in flight
     - ``M`` and ``WEIGHT`` take effect at once, with words stopped until
       ``COMMIT``; ``OFFSET`` is read only when a lane starts
   * - two request packets back to back
     - executed in order; the second is accepted after the first's response
       has been presented

Resets
------

Each reset asserts asynchronously and is released through synchronizers in
every domain that it clears.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 16 cycles of ``clk_core``
     - resets the core: registers, receivers' pending flags, arbiter, pipeline,
       phases, history rows, sums, counters, packet engine; ``pkt_in_ready``
       low, ``pkt_out_valid`` low. The receivers' edge registers follow their
       synchronized toggles, so no false result appears at release; a result
       completed in reset is dropped. The mailboxes keep ``upd_req`` and
       ``upd_word``, so a transfer in flight completes, but they drop a kept
       word and send nothing until the reset ends. No lane clear is started.
       A pending drop after a select change is kept. ``CLK_SEL`` bit k is
       reset only when ``rst_lane_n[k]`` is asserted as well.
   * - ``rst_lane_n[k]``
     - 16 cycles of ``clk_b`` (21.3 ns)
     - resets lane k: beats are dropped, block totals and the beat count are
       cleared, the previous sample is zero, ``res_toggle``, ``upd_ack``,
       ``frw_word`` and ``frw_strobe`` are zero. The lane clock keeps running
       on the selected sample clock. In the core, lane k is cleared (see Lane
       clear), its receiver's edge register follows the synchronized toggle,
       a pending drop after a select change is cancelled, and its mailbox
       copies the synchronized ``upd_ack`` into ``upd_req`` and drops its kept
       word and any word built during the reset.
   * - both
     - 16 cycles of ``clk_b``
     - all of the above, and bit k of the requested and the applied
       ``CLK_SEL`` returns to 0 at once, whatever the hold. This return arms
       no drop of the next result, since the lane reset cancels it.

The lane accepts beats from the third rising edge of its lane clock after
``rst_n`` rises; a beat at that edge is the first of a block. The core
accepts a request word from the third rising edge of ``clk_core`` after
``rst_core_n`` rises. The specification shows why the minimum lengths
suffice (section Resets).
