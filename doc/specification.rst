courser-tfe specification
=========================

courser-tfe estimates symbol timing and sampling-frequency offset for eight
digital subcarriers of a coherent DSP. Each subcarrier has a lane partition,
``tfe_lane``, which turns 256 cycles of samples into a timing tone and a power
figure. The top, ``courser_tfe``, brings those results into the core clock
domain, converts each tone to a phase, keeps 256 blocks of history per
subcarrier in SRAM, and fits common delay, drift and dispersion skew across
the eight subcarriers. Each lane gets back a 32-bit delay-and-rate word for its
Farrow resampler. Ports, registers and packets are in the interface page.

The layout and timing figures on this page are those of the routed top of
run top-final-13 and the routed lane of run lane-signoff-7, each with the run
that measured it. Where the built design moved away from the plan, both
figures are given with the reason.

Sizing parameter
----------------

``TIMING_BITS`` (package ``tfe_pkg``) sets the precision of the rounded samples,
6 by default, 5 to 7 accepted. ``RESULT_BITS`` = 2 x ``TIMING_BITS`` + 12 is the
width of each block total. No other width is chosen independently.

.. list-table::
   :header-rows: 1

   * - quantity
     - width at 6 bits
     - rule
   * - rounded sample
     - 6
     - ``TIMING_BITS``
   * - square or pair product
     - 12 (signed 13)
     - 2 x ``TIMING_BITS`` + 1
   * - beat sums
     - 16
     - ``RESULT_BITS`` - 8
   * - block totals
     - 24
     - ``RESULT_BITS``
   * - CORDIC x and y
     - 26
     - ``RESULT_BITS`` + 2

Lane arithmetic
---------------

Rounding
  Each 8-bit I or Q value x is divided by 2^s, s = 8 - ``TIMING_BITS``,
  rounded half to even and saturated to the signed ``TIMING_BITS`` range. In
  integers: q = floor(x / 2^s), r = x - q 2^s; q is raised by one when
  r > 2^(s-1), or when r = 2^(s-1) and q is odd; the result is then limited to
  2^(TIMING_BITS-1) - 1. At 6 bits, 127 gives 31, 126 gives 32 and so 31,
  -128 gives -32 and 6 gives 2 (1.5 rounds to 2), 2 gives 0 (0.5 rounds to 0).

Products
  For sample n of polarization p, ``pow = I^2 + Q^2``. For each adjacent pair
  (n, n + 1) of the same polarization, ``cross = I_n I_(n+1) + Q_n Q_(n+1)``.
  The pairs of a beat are (-1, 0), (0, 1), ..., (6, 7), where sample -1 is
  sample 7 of the previous valid beat of that polarization (zero after a
  reset). That gives 32 squares and 32 pair products per beat.

Beat sums
  ``power = sum pow``, ``tone_re = sum (-1)^n pow`` and
  ``tone_im = sum (-1)^n cross``, over both polarizations, where n is the
  index of the sample, or of the first sample of the pair (-1 for the pair
  that crosses the beat boundary, so that pair is subtracted).

Block totals
  Each total is the sum of its beat sums over 256 valid beats, exact in
  ``RESULT_BITS`` bits: ``power`` unsigned, the tones in two's complement.
  At 6 bits the largest power is 2 x 32^2 x 16 x 256 = 2^23.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - stage
     - work
   * - L0
     - input register at the pins
   * - L1
     - rounding
   * - L2
     - squares, pair products and pair sums, registered
   * - L3, L4
     - carry-save trees to the three beat sums
   * - L5
     - block accumulators and beat counter
   * - L6
     - held result registers and ``res_toggle``

Core arithmetic
---------------

The core receives results as events (lane, ``tone_re``, ``tone_im``,
``power``). All phase arithmetic is modulo 2^44 in units of 2^-16 symbol,
so a phase has 28 integer and 16 fraction bits.

Angle
  A CORDIC in vectoring mode with x and y of ``RESULT_BITS`` + 2 bits and a
  20-bit angle z (one turn is 2^20). Start with x = ``tone_re``,
  y = ``tone_im``, z = 0; if x < 0, negate x and y and set z = 2^19. Then for
  i = 0 to 17: if y >= 0, x += y >>> i, y -= x >>> i, z += A(i); otherwise
  x -= y >>> i, y += x >>> i, z -= A(i), each update using the values from
  before the step. The angle is a = ((z + 8) >> 4) modulo 2^16, one turn per
  2^16, so one symbol. A(0) to A(17) are
  round(2^20 atan(2^-i) / 2 pi): 131072, 77376, 40884, 20753, 10417, 5213,
  2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.

  The tone is not normalized before the iterations, so small tones lose
  accuracy to the truncated shifts. For magnitudes of 2^15 and more the angle
  is within 2 LSB of atan2. Below that the worst error grows as about
  2^15 / m LSB for a magnitude m. At m = 2^10 it averages 8 LSB and reaches
  about 36. A zero tone gives the angle 0x4707, the sum of the table
  rounded.

Unwrap
  A started lane keeps its phase P. A new angle a moves it by
  d = signed16(a - P[15:0]), the step of at most half a symbol.

Start rule
  A lane that is not started takes the phase congruent to a, modulo one
  symbol, that lies nearest the target T. With R the lowest-numbered started
  lane, T = P_R - OFFSET_R + OFFSET_k; with no lane started,
  T = START + OFFSET_k. OFFSET_R and OFFSET_k are the registers as they
  stand when lane k starts. Then P = T + signed16(a - T[15:0]). This keeps every
  lane on the same whole-symbol count as the others, given offsets that are
  right to within half a symbol. The unwrap builds P_R - OFFSET_R (or START)
  over two registers, so the target lags the lane states by two cycles.
  Events are eight cycles apart, so only a clear that starts in one of the
  two cycles before a placement can make it use the lane that was just
  cleared.

History entry
  The low 24 bits of P, and the totals rounded to 13 bits (tones) and 14 bits
  (power): v = (t + 2^(s-1)) >>> s, with s = ``RESULT_BITS`` - 13 for the
  tones and ``RESULT_BITS`` - 14 for power, saturated to the field's range
  (tones signed, power unsigned).

Leaving entry
  Once the window is full, the entry that leaves is the one written N events
  earlier, at row (next row - N) modulo 256. Its phase is rebuilt from the
  new phase P: P_old = P - signed24(P[23:0] - entry[23:0]), exact while the
  phase moves less than 128 symbols across a window.

Window sums
  With fill count f < N the new phase is appended:
  S1 += f P, S0 += P, f += 1. With a full window:
  S1 = S1 - (S0 - P_old) + (N - 1) P, S0 = S0 - P_old + P. So S0 is the sum
  of the window's phases and S1 the sum of i P_i, i = 0 for the oldest.

Fit
  theta = (delay, drift, skew) = sum over lanes k with a full window of
  M(:, k) S0_k + M(:, 8 + k) S1_k. M has 24 fraction bits and S 16, so theta
  has 40 fraction bits; it is kept modulo 2^44, with 4 integer bits. It is
  updated by each event from the changed lane's two columns. A lane clear
  subtracts the lane's two columns once, and a commit of a new matrix
  rebuilds theta lane by lane. All give the same value because the
  arithmetic is exact modulo 2^44. Every lane with a full window is
  included, whether it is enabled or not.

Fit matrix
  Software computes M for the model phase = delay + drift (i - (N - 1)) +
  skew w_k, where i counts blocks from the oldest in the window (0 to N - 1),
  so the delay refers to the newest block. The model's script
  ``model/fit_matrix.py`` does this as software would. It rounds M so that a
  phase common to every lane and block gives exactly delay = phase,
  drift = 0 and skew = 0, however large the phase is. Row r answers a common
  phase with R_r = N (sum_k M(r, k)) + N (N - 1) / 2 (sum_k M(r, 8 + k)),
  which must be 2^24 for the delay row and 0 for the other two. The delay
  row can meet this in integers only when N and N (N - 1) / 2 have no odd
  factor in common, which is the case for N = 1, 2, 4, ..., 256. ``WINDOW``
  accepts only these lengths, and the script refuses any other. At any other
  N the delay would be off in proportion to the absolute phase, which grows
  without bound with the frequency offset.

  The word is compared with the exact least-squares fit of the same unwrapped
  phases with the same weights, whose matrix M* is rational. Let
  dM = M - 2^24 M*, a few units at most in each entry, and for the word of
  lane l let D(j) = dM(0, j) + w_l dM(2, j). The phase p(k, i) of block i of
  lane k, in symbols, then moves the delay field by g(k, i) p(k, i) more than
  the exact fit does, with g(k, i) = (D(k) + i D(8 + k)) / 16 in LSB
  (2^-20 symbol) per symbol. For the rate field (LSB 2^-12 symbol per block)
  the weight is h(k, i) = (dM(1, k) + i dM(1, 8 + k)) / 4096, the same for
  every lane.

  We split the windows' phases as p(k, i) = c + d (i - t_k) + w_k s + e(k, i),
  with a common phase c, a drift d in symbols per block, a skew s in symbols
  per unit of weight and a residual e, with E = max abs(e). t_k is the time
  in blocks by which the newest block of lane k ended before the newest block
  of any lane, and T is the largest t_k. Each field is then within
  1/2 + (abs(beta_N) + lambda_N T) abs(d) + q_N abs(s) + r_N E LSB of the
  exact fit, modulo the field's range. The 1/2 is the rounding of the word.
  With g for the delay and h for the rate, and sums over every k and i, the
  coefficients are:

  - beta_N = sum g(k, i) i, the drift bias when the windows end together
  - lambda_N = 1/2 sum_k abs(sum_i g(k, i)), for windows that end at
    different times
  - q_N = abs(sum g(k, i) w_k)
  - r_N = sum abs(g(k, i))

  Each is taken at the lane l where it is largest. The common phase adds
  c sum g(k, i) = c ((R_0 - 2^24) + w_l R_2) / 16 to the delay field and
  c R_1 / 4096 to the rate field. Both are exactly 0, because M meets the
  conditions above and M* meets them too. So the word does not depend on the
  absolute phase, and the phase wrap drops only whole symbols (see Exactness
  across the phase wrap).

  When the windows end together, a drift d moves the delay field by exactly
  beta_N d. With B = sum_k M(0, 8 + k), beta_N = N (N^2 - 1) / 192 x
  (B - 6 x 2^24 / (N (N + 1))) LSB per symbol per block, whatever the weights
  and the lanes in the fit. For N of 2 or more, R_0 = 2^24 needs B even. The
  script takes the even B nearest the exact value at every N except 4, where
  it is one step off (0.375 against 0.25 LSB), so no M with 24 fraction bits
  has a smaller bias. At N = 256 the bias is -2,040 LSB, so the delay reads
  0.0019 symbol low per symbol per block of drift. The largest bias is at
  N = 128, -4,064 LSB (0.0039 symbol).

  The table gives the coefficients for eight lanes and the weights -2.625 to
  2.625 in steps of 0.75 (``WEIGHT`` -42 to 42). beta_N does not depend on
  the weights. The others do, and the formulas above give them for any M.
  beta_N and lambda_N are in LSB per symbol per block, q_N and r_N in LSB
  per symbol.

  .. list-table:: Coefficients of the word's error bound
     :header-rows: 1

     * - N
       - delay beta_N
       - delay lambda_N
       - delay q_N
       - delay r_N
       - rate beta_N
       - rate lambda_N
       - rate q_N
       - rate r_N
     * - 1
       - 0
       - 0.04
       - 0.16
       - 0.08
       - 0
       - 0
       - 0
       - 0
     * - 2
       - 0
       - 0.65
       - 0.33
       - 1.29
       - 0
       - 0
       - 0
       - 0
     * - 4
       - 0.375
       - 1.54
       - 0.42
       - 3.26
       - 0.001
       - 0.004
       - 0.0004
       - 0.009
     * - 8
       - 1.75
       - 3.75
       - 1.50
       - 7.86
       - 0.005
       - 0.010
       - 0.004
       - 0.021
     * - 16
       - 7.5
       - 15.3
       - 1.41
       - 31.4
       - 0.10
       - 0.04
       - 0.10
       - 0.09
     * - 32
       - 155
       - 78.1
       - 66.6
       - 158
       - -0.004
       - 0.18
       - 0.09
       - 0.36
     * - 64
       - 126
       - 196
       - 85.5
       - 393
       - -1.0
       - 0.03
       - 0.08
       - 0.09
     * - 128
       - -4,064
       - 41.3
       - 21.0
       - 113
       - -0.25
       - 0
       - 0
       - 0.006
     * - 256
       - -2,040
       - 3,109
       - 1,653
       - 6,219
       - -0.0625
       - 16.0
       - 11.9
       - 32.0

  At N = 1 the drift is not fitted, so the rate field is 0.

  A sampling-frequency offset of 200 ppm moves the phase by 0.2048 symbol per
  block (1,024 symbols per block), or 52.4 symbols over 256 blocks. For lanes
  on one clock a result reaches the window sums less than half a block after
  its block ends (see Latency), so T is below 1.5. With abs(d) up to 0.2048
  and these weights, at every accepted N, the delay field is then within
  1,374 + 1,653 abs(s) + 6,219 E LSB of the exact fit and the rate field
  within 5.5 + 11.9 abs(s) + 32.0 E LSB. When the windows end together
  (T = 0) the first terms fall to 833 LSB (at N = 128) and 0.71 LSB.

  E depends on the signal. For a noiseless tone of magnitude 2^15 or more the
  angles are within 2 LSB of atan2 (see Angle), so E is at most 2^-15 symbol
  and the E terms add less than 0.2 LSB. At E = 0.01 symbol they add 62.2 LSB
  and 0.32 LSB. The model's self-check (``model/test_model.py``) compares the
  words of random windows with the exact fit at every accepted N and holds
  them to this bound.

Word
  For lane k with weight w (4 fraction bits):
  u = (delay << 4) + w x skew modulo 2^44 (44 fraction bits),
  delay field = ((u + 2^23) >> 24) modulo 2^20, and
  rate field = ((drift + 2^27) >> 28) modulo 2^12.

Exactness across the phase wrap
  A phase, S0 or S1 that wraps is off by a multiple of 2^28 symbols. Through
  M (24 fraction bits) that moves theta by a multiple of 16 symbols, and
  through w (4 more fraction bits) the delay by a whole symbol, which the
  delay field drops. The rule is that the fraction bits of M and w together
  (24 + 4) do not exceed the integer bits of the phase, the sums and theta's
  products (28). The rate field drops whole symbols per block in the same
  way.

Lane partition
--------------

A lane is one column of logic through which the data flows north. The input
registers (L0) and the clock mux sit at the south end next to the sample pins,
the rounding, product arrays and carry-save trees (L1 to L4) fill the middle,
and the block accumulators and held result registers (L5, L6) sit at the north
end next to the result pins. The lane has no back-pressure and no stall, so
it retires a block every 256 valid beats by construction.

The return path runs the other way. ``upd_req`` passes a two-flop
synchronizer on the lane clock, which the lane reset clears. When its output
differs from ``upd_ack`` the lane captures ``upd_word`` into a gated register
at the north end. A middle register halfway down the column and the Farrow
registers at the south pins follow, so ``frw_word`` changes and
``frw_strobe`` rises two lane cycles after the capture. Each of the two steps
covers about half of the column's 146.3 um in one lane cycle.

The routed lane of run lane-signoff-7 follows this order. The clock mux and
its pin buffers stand within 3 um of the south edge, the input registers
within 9 um and the Farrow registers at 7 to 8 um. The products spread from
about 17 to 123 um and the trees from 85 to 138 um, with the middle
registers of the return path at 74 um. The accumulators start at 129 um, and
the capture register of the return path and the held result registers fill
the last 9 um under the north pins.

Top units
---------

The top's own logic sits in the north band. Results enter as events, only in
every eighth core cycle, and pass one fixed pipeline that owns the phase,
the history, the sums and theta. The last column gives the core cycles in
which each unit works on an event, counted from the cycle in which
``evt_valid`` is high (cycle 0). An event that enters in cycle 0 leaves the
word builder with ``word_valid`` in cycle 38. From the unwrap to the word,
every stage holds about one 44-bit addition, to meet 1.0 GHz at SS.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
     - core cycles
   * - result receivers (8)
     - ``tfe_receiver``
     - ``res_toggle`` synchronizer, edge register, capture of the three
       totals into gated registers, pending flag
     - 4 to 5 from the toggle to the first possible ``evt_valid``
   * - arbiter
     - ``tfe_arbiter``
     - round robin over pending lanes, from the lane after the last grant,
       chosen one cycle ahead into a register, one grant when the estimator
       is ready
     - 0, plus the wait
   * - arctangent
     - ``tfe_cordic``
     - event register, quadrant step, 18 vectoring iterations, rounding to
       16 bits
     - 1 to 19
   * - unwrap and start rule
     - ``tfe_unwrap``
     - selection of the lane's state, base phase, then phase update or
       placement of a new lane by the start rule
     - 20 to 22
   * - history
     - ``tfe_history``, ``tfe_sram_256x64`` (``u_hist0`` to ``u_hist7``)
     - read of the leaving row, then write of the new entry
     - 21 (read), 23 (write)
   * - window sums
     - ``tfe_window``
     - rebuild of the leaving phase, S0 and S1 update, fill count
     - 23 to 28
   * - fit
     - ``tfe_fit``
     - eight products on one pipelined multiplier, the six column products
       added into theta modulo 2^44; clear and rebuild events
     - 23 to 33 (multiplier slots), theta final in 37
   * - word builder
     - ``tfe_word``
     - delay and rate fields for the changed lane
     - 37
   * - update mailboxes (8)
     - ``tfe_mailbox``
     - held word, ``upd_req`` toggle, ``upd_ack`` synchronizer, one kept word
     - ``upd_req`` flips at the end of 38
   * - lane clear
     - ``tfe_clear_timer``
     - 32-cycle clear per lane on a lane reset, select change, ``WINDOW``
       write and overrun
     -
   * - packet engine
     - ``tfe_packet``
     - request parsing, execution and response, one packet at a time
     -
   * - register file
     - ``tfe_regfile``
     - registers of the interface page, select hold, read port of M
     -

The estimator (``tfe_estimator``, instance ``u_estimator``) holds the units
from the CORDIC to the word builder and the eight SRAMs.

The fit's single multiplier sets the event spacing. It forms eight products
per event, the window's product m P (m = f while the window fills, N once it
is full), the six column products and w x skew, so the pipeline takes one
event every eight cycles. The multiplier has four register stages: the
operand registers (the 44-bit operand in four copies, the coefficient as 16
radix-4 Booth digits), the Booth rows reduced from 17 to 6 by carry-save
adders, the reduction to 2 rows, and the carry-propagate add. A product
loaded in cycle c is therefore added into theta at the end of cycle c + 4.
The register file registers its coefficient read, so the fit sends each
coefficient address two cycles before its slot.

Counted from the cycle in which the event reaches the window sums (cycle 23
above), the slots are:

.. list-table::
   :header-rows: 1

   * - slot
     - operand
     - coefficient
     - ready because
   * - 0
     - P
     - m
     - P and the fill count arrive
   * - 3
     - X0
     - M(2, k)
     - X0 is registered in slot 2
   * - 4
     - X0
     - M(0, k)
     -
   * - 5
     - Q
     - M(2, 8 + k)
     - m P is out of the multiplier in slot 4
   * - 6
     - Q
     - M(0, 8 + k)
     -
   * - 7
     - Q
     - M(1, 8 + k)
     -
   * - 9
     - X0
     - M(1, k)
     -
   * - 10
     - skew
     - w
     - the skew row is final after slot 5 + 4

An event's slots spread over eleven cycles, so two events overlap. The slot
numbers fall on distinct cycles modulo eight, and the estimator takes an
event only when its free-running three-bit slot counter is zero, so events
are always a multiple of eight cycles apart and never want the multiplier in
the same cycle. The word's product leaves the multiplier in slot 14, when
the last drift update (slot 9) is in theta, and the next event's first
column update reaches theta only in slot 16.

Each lane retires a block every 256 lane cycles, 227.6 ns on clk_a, so eight
lanes bring one result per 28.4 ns on average. The pipeline is busy 28% of
the time on clk_a and 19% on clk_b. The worst burst is all eight lanes
finishing together. The first of them waits up to 7 cycles for the slot
counter, and the last is granted 7 x 8 = 56 cycles after that. The
estimator takes a result in every eighth cycle whatever else it is doing,
so a pending result leaves its receiver within about 70 cycles, long before the
lane's next result, and an overrun only happens after a fault.

The fit engine also makes events of its own, which go through the window
sums and the fit exactly like results but make no word. They enter the
window in the slots that no result takes: a result accepted with the slot
counter at zero reaches the window with the counter at seven, and an own
event takes such a cycle only when the unwrap has no result for it.
Results therefore never wait for an own event, and the latency below holds
in every case.

A lane clear asks for one clear event for its lane. The event takes the
lane's two columns out of theta, with X0 = -S0 and Q = -S1, and zeroes the
lane's fill count and sums. From the start of the clear until its clear
event has zeroed the fill count and sums, the lane reads not full, for
``STATUS`` and for the words' condition, and the arbiter grants no result of
it, so the event always comes before the lane's next result. Clear events of
several lanes go one per free slot, lowest lane first.

A ``COMMIT`` with the matrix dirty starts a recompute, which is eight
rebuild events, lanes 0 to 7, with X0 = S0 and Q = S1. The first one's
first product in each row of theta replaces the row, and a lane's results
update theta only from its own rebuild event on, so theta at the end
equals a recompute from the sums, whatever results came in between.
Words stop from the ``COMMIT`` until the last rebuild event's products are
in theta. A ``COMMIT`` with the matrix clean changes nothing, because theta
already holds the fit of the committed matrix. A ``COMMIT`` while a
recompute runs is served by the running one unless ``M`` or ``WEIGHT`` was
written after that recompute started. At its end the recompute clears the
matrix-dirty flag by the rule on the interface page (Registers), for which
the fit engine records whether a ``COMMIT`` came with no matrix write after
it, and whether the recompute started in that state.

A lane clear is checked twice in the pipeline. At the unwrap it stops the
phase update and the history write, and at the window sums it stops the
sums, the theta update and the word. The lane's started flag is cleared
while the clear is held, and its fill count and sums are zeroed by its
clear event. The lane's phase and history row pointer are left alone, so an
event that passes the unwrap just before a clear starts keeps its phase and
history write and loses only its sums (interface page, Lane clear).

Each SRAM is single-port and the pipeline uses it for two cycles per event,
first the read of the leaving row and then the write of the new entry. The
read (row next row minus N) is issued as the angle leaves the CORDIC, and the
write follows two cycles later, once the unwrap has the new phase. A packet
read of the history is issued in a cycle in which the pipeline neither reads
nor writes, so it waits only for the pipeline's two cycles per event, and
``hist_done`` rises 4 cycles after the read is issued. The wrapper registers
the read data in the cycle after the read, and the selected lane's data are
registered once more after the eight-way selection, because the macros stand
across the whole north band. Each lane's leaving row is kept ready in a
register of its own, so the read address is a plain selection.
The platform's simulation model of ``fakeram_256x64`` ORs each write into the
old word and drives unknown data after an idle cycle, so we simulate with our
own model of the macro (plain write, unknown until written).

Crossings
---------

Lanes meet each other and the core only through the crossings below, so
mixed clock selects add no timing paths.

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - scheme
     - rule
   * - ``res_tone_re``, ``res_tone_im``, ``res_power``
     - lane
     - core
     - held data, qualified by the toggle
     - Stable for at least 256 lane cycles after each toggle.
   * - ``res_toggle``
     - lane
     - core
     - two-flop synchronizer, then an edge register
     - The synchronizer is never reset. In a core or lane reset the edge
       register follows it, so no false edge appears at release.
   * - ``upd_word``
     - core
     - lane
     - held data, qualified by ``upd_req``
     - Changed only while the synchronized ``upd_ack`` equals ``upd_req``.
   * - ``upd_req``
     - core
     - lane
     - two-flop synchronizer
     - Kept through a core reset. Copies the synchronized ``upd_ack`` while
       the lane's reset is asserted. The lane's synchronizer is cleared by
       the lane reset.
   * - ``upd_ack``
     - lane
     - core
     - two-flop synchronizer
     - The synchronizer is never reset.
   * - ``clk_sel``
     - core
     - both sides of the lane clock mux
     - the first flop of each side
     - Changes at least 16 core cycles apart. Reset only by both resets
       together.
   * - each side's enable
     - one side of the mux
     - the other side
     - the other side's first flop
     -
   * - ``rst_core_n``, ``rst_lane_n[k]``
     - pin
     - every domain that they clear
     - reset synchronizer with asynchronous assertion
     - See Resets.

The data buses have no synchronizer of their own. They are read two or more
receiving cycles after their qualifier reaches its first synchronizer flop,
so the skew between a bus and its qualifier must stay under two periods of
the receiving clock (2.0 ns for results, 1.78 ns for update words on clk_a).
The constraints bound every crossing path by a maximum delay well inside
that, and check no hold on them.

Resets
------

Every reset asserts asynchronously and is released through a two-flop
synchronizer in each domain that it clears. A lane has one, on the lane clock,
because the clock mux has no reset (see Lane clock mux). Behind the
synchronizers all logic is reset synchronously, so a reset must last until
each chain of clears that it starts has finished on running clocks. The pin
rules are on the interface page (Resets). Here we show that they suffice.
A lane reset is the longer case. It must clear the lane and both ends of its
two toggle pairs, and its slowest clock is clk_b. The worst case is a lane
reset together with a core reset, either in func_b or at power-up. Then
``CLK_SEL`` bit k returns to 0 and the mux has to settle on clk_a, from
clk_b or from any state, before the lane's logic sees clean edges.

.. list-table::
   :header-rows: 1

   * - step
     - worst time
     - by
   * - both resets seen in the core, ``CLK_SEL`` bit k cleared
     - 1.0 ns
     - 1.0 ns
   * - mux settled on clk_a from any state, first clean edge
     - 2 clk_b + 3 clk_a cycles, 5.3 ns
     - 6.3 ns
   * - ``upd_ack`` and ``res_toggle`` cleared in the lane
     - 1 clk_a cycle, 0.9 ns
     - 7.2 ns
   * - cleared values through the core's synchronizers
     - 2 core cycles
     - 9.2 ns
   * - ``upd_req`` copied from ``upd_ack``, edge register updated
     - 1 core cycle
     - 10.2 ns
   * - the copied ``upd_req`` settled ahead of the release of the lane's
       synchronizer
     - 2 clk_a cycles, 1.8 ns
     - 12.0 ns

A lane reset alone that keeps the lane on clk_b, with the mux settling from
any state in 2 clk_a + 3 clk_b cycles, comes to 12.8 ns. Sixteen
clk_b cycles are 21.3 ns, so the pin rule covers the longest chain with
about 8 ns to spare. At release both toggle pairs are equal, so the lane
sees no update and the core sees no result. The core's lane clear lasts 32
core cycles after the core has seen the reset end, whatever the reset's
length, so every event in flight is dropped (an event reaches the window
sums within 25 cycles of its grant).

A core reset alone clears only clk_core logic. Every core flop with a reset
clears on the first core edge after the assertion. The register file's
banks behind clock gates take the reset from a local register one cycle
late, so they clear on the third edge. The receivers'
synchronizers are not reset and their edge registers follow them from the
first edge. The mailboxes keep ``upd_req`` and ``upd_word``, so a transfer
in flight completes. The core reset starts no lane clear, because the
estimator's own reset zeroes the same lane state, and the clear timers are
held at zero while it is asserted. The receivers' flags that drop the first
result after a select change are reset only by a lane reset. Nothing in the
core needs more than three edges, so the pin rule of 16 core cycles leaves
a wide margin.

Clocks
------

clk_a, clk_b and scan_clk enter at the south centre, 1.152 um apart, and
each reaches the clock pins at the south centre of the eight columns through
a trunk of its own in the south channel. A trunk is a binary tree of
``BUFx12f_ASAP7_75t_L`` buffers in one row. The buffer at the die centre
drives two buffers two lane pitches away, each of those drives two more one
pitch away, and each of the last four drives the pins of the two lanes half
a pitch to either side. Every lane therefore sees the same three buffers and
the same wire lengths, so no lane needs extra delay. The three trunks stand
in rows 0.54 um apart (scan_clk, clk_a and clk_b from the south) and are
built alike, so clk_a and clk_b reach each lane at the same time. The centre
buffers of clk_a and clk_b are the first cells behind their ports. scan_clk
keeps a port buffer, which feeds its trunk and a branch that climbs the
channel between lanes 3 and 4 to the core's test clock mux, with one buffer
at the foot of the channel and one at its head. scan_clk's trunk is balanced
like the others, although it needs no balancing: with ``scan_en`` held at 1
the only paths are along the chains, and no chain leaves its level.

On the routed top a trunk takes 96.8 to 99.9 ps on clk_a and 97.6 to
100.9 ps on clk_b at SS, taken as the difference between the mean arrivals
at a lane's registers from the top's port and from the lane's pin (run
checks-clock-13). The plan's 170 ps allowed for a trunk that delays its near
lanes to match the far ones. The binary tree needs no such delay, so the
trunk came out at about 100 ps.

clk_core enters at the north centre, where a port buffer
(``BUFx12_ASAP7_75t_SL``) drives the test clock mux ``tfe_test_clock_mux``.
It selects scan_clk in place of clk_core while ``test_mode`` is high. It is
built from two clock gates into an OR2, so every output pulse is whole, and
it is static in use. The mux stands at the foot of the north band beside
the head of the scan branch, at about x = 175 um (run top-final-13).

Lane clock mux
~~~~~~~~~~~~~~

Each lane makes its own clock from clk_a, clk_b and scan_clk in
``tfe_clock_mux``. Each sample-clock side has a two-flop chain on its own
clock that takes the select and the other side's enable:

.. code-block:: text

   clk_a side:  a1 <= ~sel & ~b2    a2 <= a1
   clk_b side:  b1 <=  sel & ~a2    b2 <= b1

a2 enables the clock gate on clk_a and b2 the one on clk_b, both gated off
by ``test_mode``. A third gate passes scan_clk while ``test_mode`` is high.
The three gated clocks meet in one OR3, so the test clock adds no mux stage.
The gates and the OR3 are LVT clock cells (``ICGx2_ASAP7_75t_L``,
``OR3x4_ASAP7_75t_L``).

Each of the lane's three clock pins drives a ``BUFx12_ASAP7_75t_L`` beside the
mux, since the mux's flops need a driver other than the pin. The mux, its
three buffers and its four flops stand within 3 um of the lane's south edge
at its centre (run lane-signoff-7). The mux check on that routed lane, with
200 selects each way, gives a shortest lane-clock pulse of 444.5 ps and a
worst switch of 6.33 clk_a cycles (run lane-checks-8).

A gate's latch takes its enable while its clock is low, so the last pulse
of the old side is the one that starts on the edge where its x2 falls, and
the first pulse of the new side comes on the edge after its x2 rises. A
change reaches x1 at the latest one period after it happens (a metastable
first sample is covered by the next edge) and x2 one edge later. A switch
therefore takes 2 periods of the old clock until its x2 falls, and 3 periods
of the new clock until the new side's first edge.

.. list-table::
   :header-rows: 1

   * - switch
     - old clock's last pulse ends
     - new clock's first edge
     - in destination cycles
   * - clk_a to clk_b
     - 2.5 clk_a cycles, 2.2 ns
     - 2 clk_a + 3 clk_b cycles, 5.8 ns
     - 4.3
   * - clk_b to clk_a
     - 2.5 clk_b cycles, 3.3 ns
     - 2 clk_b + 3 clk_a cycles, 5.3 ns
     - 6.0

Both switches finish well inside the requirement's 8 destination cycles.
The mux check on the routed lane, a four-state simulation with both sample
clocks free-running at unrelated phases and 200 selects each way, measures a
worst switch of 6.33 clk_a cycles and a shortest lane-clock pulse of
444.5 ps against 444.5 ps (run lane-checks-8).
The new side's x1 samples the old x2 only after it has fallen, so the first
new edge comes at least 2 new periods after the old x2 falls, while the old
pulse ends half an old period after it. The gap between the clocks is
therefore at least 2.2 ns (clk_a to clk_b) and 1.1 ns (clk_b to clk_a), and
no pulse is shorter than the clock's own half period.

The mux is busy until the new side's x2 is high, at most 2 old plus 2 new
periods, 4.4 ns either way. A second change inside that time can let both
first flops see the other side off and open both gates together (design
review case S3). So the lane requires ``clk_sel`` to stay unchanged for
16 ns after a change, and the register file applies select changes no
closer than 16 core cycles apart. That covers 4.4 ns and the route of
``clk_sel`` from the core more than three times over.

The four flops have no reset and are not scanned, and the lane reset has no
synchronizer on clk_a or clk_b. From any state the interlock reaches the
selected side within one switch time (5.8 ns at most, well inside the lane
reset's 21.3 ns), because a side with the other side's x2 high turns itself
off. A lane reset
with a steady select leaves the mux alone, so the lane clock keeps running,
and the power-up case is inside the reset chain above. Note that a forced
load of the first flops during reset could open both gates if the select
moved while the reset was asserted, which is why there is none.

Core clock tree
~~~~~~~~~~~~~~~

The core tree runs from the test clock mux to the 8,882 clock pins of the
top's registers and SRAMs (run checks-clock-13). It is SLVT from the port
buffer through the mux to the clock gates. This departs from the plan,
which makes every clock cell LVT, because in LVT the core clock reached its
registers 306.9 to 386.0 ps after the port at SS against the limit of 350 ps
(run checks-clock-9). The sample-clock trunks and the lanes' trees stay LVT.
The clock tree stage (``flow/scripts/top_cts.tcl``) builds it in these steps:

1. A clock gate whose registers span more than 40 um, or number more than 16,
   is cloned, one copy per group of at most 16 registers within 40 um. Every
   gated net is then left to its gate with no buffer below it, and each of
   these gates is an ``ICGx8DC_ASAP7_75t_SL`` (631 on the routed top),
   because an ``ICGx2`` gave such registers up to 140 ps of clock slew at TT
   against 60 ps (run top-signoff-1).
2. The tree builder builds the free tree from ``BUFx12_ASAP7_75t_SL``,
   ``BUFx16f_ASAP7_75t_SL`` and ``BUFx24_ASAP7_75t_SL`` buffers, with 257
   ``BUFx24`` leaf buffers on the routed top.
3. A register more than 40 um from its leaf buffer moves to the nearest leaf
   of the same tree.
4. Each SRAM clock pin gets a ``BUFx12f_ASAP7_75t_SL`` of its own, driven from
   the net that drives the nearest ungated register leaf, so that each SRAM
   is clocked with the registers around it.
5. The balance step (``flow/scripts/top_cts_balance.tcl``) measures every
   leaf (a buffer above registers, a clock gate or an SRAM's buffer) by the
   middle of its registers' arrivals, and brings each leaf to the latest
   one's arrival with ``BUFx4f_ASAP7_75t_SL`` pads in front of it. A pad
   serves a whole branch where every leaf below it wants one. A pad is kept
   only where its branch's timing, read again at once, improves and no leaf
   passes the latest one, so the insertion stays where it was.

The balance step is there because the builder balances the clock gates' CLK
pins against the free registers, so the registers behind a gate come one gate
later, and because one fourth-level buffer drove twelve leaf buffers in a
cluster 50 um away. Without it the routed top read 260.0 to 344.4 ps from
the port at SS, a skew of 84.4 ps against 80 ps (run checks-clock-11, on
top-final-11). The step puts in 216 pads and brings the stage's estimate
from a spread of 72.6 ps to 21.6 ps after the mux (run top-cts-21). The
routed top reads 312.5 to 345.9 ps from the port, a skew of 33.4 ps (run
checks-clock-13). The pads cost hold repair: the stage took 4,756 hold
buffers against 3,863 before (runs top-cts-21 and top-cts-19), because the
free registers now capture later.

Insertion budget
~~~~~~~~~~~~~~~~

The budget is the plan's. The built figures are at SS on the routed top with
the routed lanes (run checks-clock-13).

.. list-table::
   :header-rows: 1

   * - clock
     - segment
     - budget
     - as built
   * - lane clock
     - trunk, top pin to lane pin
     - 170 ps
     - 96.8 to 100.9 ps
   * -
     - glitch-free mux, clock gate and OR3 in LVT
     - 115 ps
     - not measured apart on this lane
   * -
     - lane tree
     - 250 ps
     - 236.9 to 281.2 ps with the mux, from the lane pin
   * -
     - total, limit 600 ps
     - 535 ps
     - 333.9 to 382.0 ps
   * - clk_core
     - test clock mux and north tree, limit 350 ps
     - 300 ps
     - 312.5 to 345.9 ps

Skew is limited to 80 ps for each clock. As built it is 41.6 ps within a
lane and 33.4 ps on clk_core. The mux's 115 ps assume LVT cells. In RVT the
mux alone took about 147 ps at SS and the lane clock came to about 685 ps
(design review case R9). On an earlier lane the mux took 92 ps from the
``clk_a`` pin to the OR3 output (run lane-signoff-2). The core tree is 46 ps
over its budget, because it drives 8,882 clock pins across the 68 um band
and the balance step brings every leaf to the latest one. It stays inside
the 350 ps limit only in SLVT.

Each lane's insertion in func_a and func_b must agree within 40 ps, because
the DSP balances its demux and resampler clocks to one figure. The lane tree
after the OR3 is common to both modes and drops out of the difference. What
remains is the mismatch of the two trunks up to that lane and the difference
between the mux's clk_a and clk_b branches (clock gate and OR3 input pin).
We give the trunks 25 ps and the mux 15 ps of the 40 ps, and build both
branches of every mux from the same cells with matched input wiring. As
built, the mean insertions of the two modes differ by at most 3.9 ps (run
checks-clock-13).

Floorplan
---------

The die is sized from the lane column. The plan estimated the column from
the planned cell count, while the floorplan scripts size it from the
synthesized netlist, so the built outline differs. The built figures below
are read from the routed lane of run lane-signoff-7 and the routed top of run
top-final-13.

.. list-table::
   :header-rows: 1

   * - quantity
     - plan
     - as built
     - derivation as built
   * - lane cell area
     - 3,000 um2
     - 2,499 um2 at the floorplan, 2,714.8 um2 routed
     - 19,602 synthesized cells of 0.12 um2 on average with the scan swap,
       then clock tree, hold repair and port buffers
   * - lane column
     - 34 x 152 um
     - 34.236 x 146.340 um
     - a core of 32.076 x 144.180 um (2,499 / 0.54, aspect 4.5) and a
       1.08 um margin
   * - lane utilization
     - 58%
     - 54% at the floorplan, 58.7% routed
     - the clock tree, hold repair and port buffers add 4.7 points (run
       checks-layout-14)
   * - channel between lanes
     - 5 um
     - 5.508 um
     - lane pitch 39.744 um, rounded up to the 0.576 um grid
   * - eight columns
     - 307 um
     - 312.444 um
     - 8 x 34.236 um and seven 5.508 um channels
   * - die width
     - 320 um
     - 324.864 um
     - the columns and about 6 um at each side
   * - south channel
     - 6 um
     - 6.144 um
     - port buffers of 2,323 south pins and the three clock trunks
   * - north band
     - 55 um
     - 68.106 um
     - the eight SRAMs and the top's 5,898 um2 of synthesized cells, plus a
       tenth for scan, at 42%
   * - die height
     - 213 um
     - 220.590 um
     - 6.144 + 146.340 + 68.106 um
   * - outline
     - 320 x 213 um, 1.50
     - 324.864 x 220.590 um, 1.47
     - 3:2, wider than tall
   * - SRAM pair
     - 40 x 42 um
     - 41.488 x 42.000 um
     - two 16.72 x 42 um macros facing across an 8.048 um pin channel

The lane came out shorter than planned because its cells average 0.12 um2
rather than 0.15 um2. It is sized at 54%, because the clock tree, hold
repair and port buffers took a lane sized at 58% to 62.7% (run
lane-signoff-4). The north band came out deeper than planned because the
top's own logic is about 2.5 times the plan's 2,400 um2, and because it is
filled to 42% only. At 45% the band's north-west corner came out of the clock
tree at 95 to 110% cell area in 5 um bins and did not route (run
top-route-10). At 42% the same corner reads 60 to 96% (run top-cts-19).

The lanes stand in lane order from the west along the south edge, with
``u_lane0`` at x = 6.336 um and every lane at y = 6.144 um. Each SRAM pair is
centred over the channel between its two lanes, 0 and 1, 2 and 3, 4 and 5,
or 6 and 7, so each SRAM is close to its own lane's receiver. The west macro
of each pair is mirrored, so that the two pin edges face each other across
the pair's channel. The SRAMs stand 1.2 um under the north edge (y = 177.408
to 219.408 um), which leaves 24.9 um of band under them. Rows stop one
1.08 um halo short of every macro, and the lane channels and the SRAM pin
channels hold no rows.

Inside the band the cells are placed by timing, not by unit. On the routed
top the receivers stand in a row at the foot of the band, each above its
own lane (y = 155 to 158 um), and each history wrapper's registers sit beside
their SRAM. The shared units spread across the band rather than gathering at
its centre: the register file mostly in the west half, the fit engine around
x = 115 um, the window sums around x = 245 um and the CORDIC in the east. The
packet engine stands at the north centre under its ports (run top-final-13).

Every signal pin is on M5, which runs north and south. The lane's pins are
two tracks apart, 0.024 x 0.216 um, with the three clocks at the centre of
the south edge. The top's pins are 0.024 x 0.288 um. Each sample and Farrow
pin of the top stands straight below the lane pin that it serves, and the
three clocks stand at the die's centre. On the north edge each pin sits in
the gap between SRAM pairs nearest the logic that it serves. The packet
ports, ``clk_core``, ``rst_core_n`` and the top's own chain ports (scan bits 39
to 32) share the centre gap (x = 150 to 177 um), each lane's ``rst_lane_n`` bit
and chain ports lie in the gap nearest that lane, and ``test_mode`` and
``scan_en`` lie in the east gap. The track counts below are of the routed
top's M5 grid (pitch 0.048 um).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - tracks
     - used
   * - lane south
     - 293 (257 sample, 33 word, 3 clock)
     - 713
     - 41%
   * - lane north
     - 119 (73 result, 34 update, 4 control, 8 scan)
     - 713
     - 17%
   * - top south
     - 2,323 (290 under each column, 3 clock at the centre)
     - 713 under each column
     - 41%
   * - top north
     - 160 (68 packet, 10 clock and reset, 82 test)
     - 6,768
     - 2.4%

With one pin on every second track the busiest edge, a lane's south edge,
is 82% full. At ``TIMING_BITS`` = 7 the lane's north edge grows to 125 pins.

Partitions route to M6 and the top to M7. A third of the M7 tracks is kept
free over the whole outline for the DSP's cross-chip buses, by routing
blockages in stripes. A 4.096 um stripe (64 tracks) is centred in every free
stretch between the M7 strap pairs, which repeat every 12.288 um, so no
supply strap runs in a stripe. The two stretches between the die's edges and
the outer straps (1.068 and 2.508 um) are reserved whole, because the
centred stripes alone held 32.8%. The 28 stripes hold 1,720 of the die's
5,076 M7 tracks, 33.9% (run top-floorplan-2), against the plan's 1,667 of
5,000 on the planned outline. Every lane signal leaves its column through the
column's own south or north edge, so the reserve costs the top routing
mainly in the north band, where M2 to M6 carry most of the wiring and M5 to
M7 can pass over the SRAMs, which block M1 to M4 only. The routed top uses
10.5% of the M7 tracks (503 um of signal wire), and every stripe is clear
(run checks-layout-14).

Power
-----

Static IR drop is limited to 3% of the 0.63 V supply on each rail, 18.9 mV.
A lane's drop adds to the top's at every lane cell, so we split the limit
between the levels: 0.5% (3.2 mV) in a lane and 2.5% (15.8 mV) at the top.
A lane's current is small and even, and its M6 straps lie directly under
the top's M7 straps, so its path to the cells is short. The top carries the
whole block's current from the bump sites down M9 and M8, with the SRAMs'
load concentrated in the north band, so it gets the larger share.

Each SRAM is taken at 5 mW. A facing pair draws 10 mW (15.9 mA on each rail)
in about 40 x 42 um, about 6 W/mm2 over its own area and at least 4 W/mm2
over a 50 um bump cell. At that density the top alone would drop 3.3% to
6.8% (design review case R8). We therefore put a VDD and a VSS bump site
over each pair, halve the bump pitch over the north band and widen the M8
straps there, while M9 keeps one width over the whole die. The floorplan
stage (``flow/scripts/top_floorplan.tcl``) places 88 sites, 44 on each rail,
in columns half a lane pitch (19.872 um) apart:

.. list-table::
   :header-rows: 1

   * - rows
     - y
     - sites
   * - one over the south channel
     - 9.0 um
     - 16, one on every column
   * - three over the lanes, a lane pitch apart
     - 48.7, 88.5 and 128.2 um
     - 8 each, on every other column
   * - three over the north band, half a lane pitch apart
     - 162.4, 182.3 and 202.2 um
     - 16 each, so that every SRAM pair has a VDD and a VSS site over it

The row over the south channel has a site on every column, because the
channel's port buffers switch every lane cycle. With the first row 25 um up
they dropped 2.94% of VDD against 2.5% (run top-signoff-1), and with this row
1.68% (run ir-bumps-1). Each site feeds its rail's M9 strap at three points
under its 16 um pad. The sites go to the hand-off as its bump file.

.. list-table:: Top power grid (run top-final-13)
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - followpins on every row
   * - M5, M6
     - 0.12 um and 0.288 um at a 5.4 um pitch, and M5 straps every 2.16 um
       over the SRAMs' M4 pins
   * - M7
     - 0.544 um pairs every 12.288 um, one between each two reserve stripes
   * - M8
     - 1.6 um at 19.872 um over the lanes, 2.0 um at 9.936 um over the band
   * - M9
     - 1.6 um in VDD and VSS pairs under every bump column, 19.872 um apart

The lanes connect to the grid through their M6 supply pins. On the routed
databases the top drops 1.75% on VDD and 1.79% on VSS against 2.5%, worst at
``u_lane7``, with each lane at the 14.56 mW of its own run and 193.6 mW in all
(run top-signoff-17b). A lane drops 0.37% on VDD and 0.36% on VSS against
0.5% (run lane-signoff-7). The drop at the floorplan, with the SRAMs alone as
sources, read 0.77% on VDD and 0.84% on VSS (run top-ir-2), but that was
an earlier floorplan, before the row over the south channel and the deeper
band. It has not been run on the current floorplan.

Threshold voltages
------------------

LVT is the first choice, and flops and clock cells are LVT. Paths with
slack move to RVT to save leakage. SLVT is used only where LVT can't close
a path and must stay at or under 35% of the cells of each level. The core
clock tree is the one exception, in SLVT (see Core clock tree). The lane's
repair leaves SLVT cells on paths that routing then relaxes, so an ECO on
the routed lane moves every SLVT data cell back to LVT where its paths keep
20 ps of setup at SS. That took the lane from 28.0% to 9.8% SLVT and its
leakage at TT from 64.9 to 32.8 uW (run lane-build-14). As built, SLVT is
9.8% of the lane's cells, 9.4% of the top's own (4,732 of 50,398) and 9.7%
of the whole design (run checks-layout-20, with the top of release 1.0).

Latency
-------

The limit is 160 ns on clk_a, from the edge that samples a block's last beat
at the lane's pins to the edge that shows the block's word on ``frw_word``
with ``frw_strobe``. The worst case is a lane that finishes together with
all seven others and is granted last.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - ns
   * - lane, last beat at L0 to ``res_toggle`` (L6)
     - 6 lane
     - 5.3
   * - result crossing, capture and choice, to a possible ``evt_valid``
     - 5 core
     - 5.0
   * - wait for the estimator's slot counter
     - 7 core
     - 7.0
   * - arbitration behind seven lanes
     - 7 x 8 core
     - 56.0
   * - estimator, ``evt_valid`` to ``word_valid``
     - 38 core
     - 38.0
   * - mailbox, ``upd_word`` and ``upd_req``
     - 1 core
     - 1.0
   * - return crossing, capture, middle and Farrow registers
     - 6 lane
     - 5.3
   * - total
     -
     - 117.6

That leaves 42 ns against the limit. The fit's own events for a lane clear
or a recompute take only slots that no result uses, so they add nothing to
it. A lane that is granted at once takes
about 55 ns. On clk_b the two lane steps take 8 ns each and the worst case
comes to about 123 ns, which is not a requirement. The testbench's
``workload_a`` run measures 114.7 ns on clk_a, on the RTL and on the final
netlists (run top-signoff-17).

Size
----

Each unit's cells are given below as estimated before the first synthesis,
as synthesized, which is now the plan, and as routed. The synthesized
figures are those of the netlists of the 1.1 build (make-signoff-4), and
the routed figures come from its two final databases; the top's still
carries the 20 routing violations of its hold-buffer route, which change no
cell. All were counted by ``make size-report`` in that build (run
size-count-11). No figure includes the SRAMs, the lanes as macros, taps or
fill. Release 1.0's routed counts were 21,916 per lane and 50,398 at the
top, of which 12,214 were the flow's cells (size-count-2).

The synthesized netlist is flat, and only registers and clock gates keep
their unit's name. We therefore count each unnamed logic cell with the
unit of its nearest loads towards a register, SRAM or lane pin or output
port, and by majority where those loads belong to several units. At the
top this decides only 187 of 31,270 cells, and in the lane 8 of 18,317.
The routed count of a unit keeps the cells of synthesis that remain there,
and the cells that the flow adds (hold, port and repair buffers, the clock
trees, balance pads and tie cells) have rows of their own. The drop from
synthesized to routed logic is exactly the synthesis buffers that
placement removes (2,621 at the top and 1,192 per lane).

.. list-table::
   :header-rows: 1

   * - unit
     - estimated
     - plan (synthesized)
     - routed
   * - lane: input registers and rounding
     - 1,500
     - 909
     - 909
   * - lane: 64 product arrays at 6 bits
     - 9,000
     - 15,712
     - 14,590
   * - lane: sum trees, accumulators, result registers
     - 5,500
     - 2,740
     - 2,678
   * - lane: return path, clock mux, resets, tie cells and tied scan outputs
     - 4,000 (with repair buffers)
     - 241
     - 233
   * - lane: cells of the flow (hold 1,699, repair 845, port 407, clock tree 88)
     - in the row above
     - none
     - 3,039
   * - lane total
     - 20,000
     - 19,602
     - 21,449
   * - top: CORDIC
     - 4,500
     - 8,670
     - 8,454
   * - top: unwrap
     - not estimated
     - 3,897
     - 3,673
   * - top: window sums and fit engine
     - 6,000
     - 10,387 (4,936 and 5,451)
     - 9,726
   * - top: word builder
     - not estimated
     - 316
     - 316
   * - top: event intake of the estimator
     - not estimated
     - 486
     - 436
   * - top: receivers, mailboxes, registers, packets, SRAM control
     - 5,500
     - 16,558
     - 15,859
   * - of which the register file
     -
     - 9,919
     - 9,362
   * - of which history control (the SRAM wrappers and their control)
     -
     - 3,349
     - 3,224
   * - of which the mailboxes
     -
     - 1,543
     - 1,524
   * - of which the packet engine
     -
     - 687
     - 628
   * - of which the receivers
     -
     - 655
     - 701
   * - of which the clear timer, arbiter, core clock mux, resets and tie cells
     -
     - 405
     - 420
   * - top: cells of the flow (hold 4,006, repair 2,624, port 2,478, clock tree 378, balance pads 233, scan_en tree 150)
     - not estimated
     - none
     - 9,869
   * - top's own total
     - 16,000
     - 40,314
     - 48,333
   * - whole block, 8 lanes and the top
     - 176,000
     - 197,130
     - 219,925

The lane's total came out close to its estimate, but its parts did not.
Each product array takes about 240 cells against the 140 planned. Every
product is written on operands sign-extended to 13 bits, and the lane's
synthesis leaves the adders to ABC because the kit's full-adder map gave
slow arrays at 889 ps, so a full adder becomes XNOR and MAJ gates (the
netlist holds no full-adder cell). The sum trees reduce the terms to
16-bit beat sums in carry-save form, and the accumulators and the held
result are six 24-bit registers with little logic, so that part needs half
its estimate. The input registers are the 450 flops planned (257 input
bits and 193 rounded), but the rounding takes about one cell per bit. The
return path, clock mux and resets are three 32-bit word registers and a
few gates. The estimate's 4,000 cells there were meant mainly for repair
buffers, which the flow adds after synthesis (3,039 routed cells per lane,
more than half of them hold buffers).

At the top every unit from the unwrap to the word carries 44-bit phases,
sums and theta, where the plan's estimate assumed 40 bits.

- The CORDIC has 18 register stages, each with 26-bit x and y (the 24-bit
  totals and two guard bits) and a 20-bit z, which gives 1,277 flops and
  about 72 bits of addition per stage.
- The unwrap keeps a 44-bit phase for every lane (352 of its 714 flops),
  and the rest are its pipeline registers. It reads each lane's ``OFFSET``
  from the register file. The unit was not in the estimate.
- The window sums hold S0 and S1 for eight lanes (704 flops) with their
  adders. The fit engine's single multiplier is a 44 x 32-bit radix-4
  Booth array in four register stages, and theta is three 44-bit
  registers.
- The register file is the largest unit. Its 48 x 32-bit fit matrix takes
  1,536 flops and has two full read ports: the fit's registered port (1,228
  cells) and the packet read path (3,734 cells, together with the read mux
  of every other register). The sixteen 32-bit result and word counters
  take another 2,080 cells.
- History control holds the 64-bit read-data register of each SRAM wrapper
  (512 flops), the selection of the reading lane's word and the rounding of
  tone and power.
- Each mailbox holds two 32-bit words, the kept word and the held
  ``upd_word``.

At 5 timing bits the lane synthesizes to 15,800 cells and at 7 bits to
27,054 (record Lane size against TIMING_BITS), so the product arrays
dominate the lane at every accepted width.

Area to recover after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function stays as it is. The count shows the following cells that
serve only the repair margins or a duplicated port, with their figures
from run size-count-1.

- Lane hold buffers: 2,116 BUFx2 per lane (154.3 um2), 16,928 in the
  block. Traced back through the lane's input buffers, 1,464 of them sit on
  the sample inputs, 631 on scan hops and scan paths, 20 between registers
  and one on scan enable. Release 1.1 repairs hold with a 10 ps margin and
  takes out the buffers that the repair left past it, except on the
  samples, which flat timing needs as they are (Port budgets). That leaves
  1,699 (123.9 um2): 1,403 on the samples, 286 on scan hops and scan paths
  and 10 between registers (runs lane-build-14 and size-count-9).
- Top hold buffers: 6,294 (631.9 um2), of which 5,856 sit on scan hops
  alone, between one flop's QN and the next flop's SI (592.0 um2), and
  another 174 on scan hops whose net also feeds logic. The clock tree stage
  left 5,985 hold cells in its database (its message reports 4,756), 5,663
  of them on scan hops alone. The hops matter only in scan shift, at
  200 MHz, but the flow repairs them in its own mode, where scan_en is
  free, with the 16 ps margin of every path.
- The register file's second matrix read port: about 1,200 cells, the size
  of the fit's port (1,228), if packet reads of the matrix went through the
  fit's port.
- Clock tree dummy loads: 64 at the top (13.0 um2) and 58 per lane (7.5
  um2), 528 in the block. The lane flow removes its own after the tree in
  release 1.1.

The 35 tie cells at the top (one per tied pin, 1.5 um2) are placed that way
on purpose, because one shared TIELO net read 416 ps of slew, and leave
almost nothing to recover.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. The
constraints take, at every corner, the register whose clock arrival lies
nearest the mean as the reference pin of each delay, so a budget means the
same at the pin whatever the clock tree's insertion. In func_a, for
example, a sample may change at ``lane<k>_smp_data`` up to 0.444 ns after
the clk_a edge reaches the lane's input registers, and a Farrow word must
reach ``lane<k>_frw_word`` at least 0.400 ns before the next such edge. On
the routed top that edge reaches a lane's registers 357.4 to 363.9 ps (mean
over each lane) after it reaches the clk_a or clk_b port (run
checks-clock-13). Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output is loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - func_a
     - func_b
     - shift
   * - ``lane<k>_smp_data``, ``lane<k>_smp_valid`` (input delay)
     - 0.444 ns
     - 0.667 ns
     - 2.5 ns
   * - ``lane<k>_frw_word``, ``lane<k>_frw_strobe`` (output delay)
     - 0.400 ns
     - 0.600 ns
     - 2.5 ns
   * - ``pkt_*`` (input and output delay)
     - 0.550 ns
     - 0.550 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - half a period of the chain's clock
     - half a period of the chain's clock
     - 2.5 ns

In shift the functional ports only need to hold still. A scan port takes
half a period of its chain's clock, the lane clock for bits 31 to 0 and the
core clock for bits 39 to 32 and ``scan_en``.

At the top the lanes' port registers are inside the hardened lanes. In the
top's own sessions, which read each lane as its timing view, no register of
the top runs on a lane clock, so the lane ports' budgets count from the ideal
clock edge at the port. Sign-off at the top reads them the same way, which
gives the lanes' sample and scan inputs up to -223.1 ps of hold and the lane
chains' ``scan_out`` -193.4 ps of output setup (run top-signoff-17). These are
the ``tool:`` rows of ``signoff/pending``. Flat timing, which reads every lane
as its routed netlist, counts from the mean arrival at the lanes' port
registers as intended, and meets every budget in every mode and corner (run
checks-flat-15). Its thinnest margins are on port paths in shift, +2.7 ps of
setup from ``scan_en`` at SS and 0.0 ps of hold from an input port to the
packet engine at FF. The hand-off's SDC files give the budgets as plain
delays against each clock, without the reference pin.

A lane's south ports see the top's budgets plus the path between the top
pin and the lane pin, which is a port buffer in the south channel
(``BUFx2_ASAP7_75t_L`` on the routed top, under its pin) and the wire up to the
lane pin straight above it. The lane's constraints allow 40 ps for that path
(about 25 ps for the buffer at SS and up to 15 um of wire). Both levels count
from the mean arrival at the same port registers, so the trunk's insertion
drops out. The lane's budgets are therefore the top's plus 40 ps.

The same path also delays every sample by a least amount, which the lane
takes as its minimum input delay. On the routed top of release 1.0 the
shortest of the 2,056 paths from ``lane<k>_smp_*`` to the lane pin takes
11.47 ps at FF in every mode (``lane2_smp_data[149]``, a ``BUFx2`` and its
wire, with the early derate; run checks-flat-28), so a sample may change at
the lane pin from 11 ps after the mean arrival on. The top keeps its own
minimum of 0 at its ports.

.. list-table::
   :header-rows: 1

   * - lane ports
     - func_a
     - func_b
     - shift
   * - ``smp_data``, ``smp_valid`` (input delay, max)
     - 0.484 ns
     - 0.707 ns
     - 2.5 ns
   * - ``smp_data``, ``smp_valid`` (input delay, min)
     - 0.011 ns
     - 0.011 ns
     - 0.011 ns
   * - ``frw_word``, ``frw_strobe`` (output delay)
     - 0.440 ns
     - 0.640 ns
     - 2.5 ns

In func_a that leaves the lane 378 ps from its sample pins to the L0 flops
after the 27 ps uncertainty. The lane's north ports are crossings and are
bounded as described under Crossings.

Flat timing asks +10 ps of hold on every sample input, and there the credit
is already spent. It counts a sample from the register nearest the mean
arrival over all eight lanes, whose early arrival lies in another lane,
against the capture flop's late arrival, so the derates of the whole clock
path stand between the two. On the lane of run lane-build-13, whose sample
buffers had been cut to the margin, flat timing read the worst sample 11 ps
below the lane's own slack counted from 0 (``u_round.beat[14]`` of lane 2,
1.5 against 12.3 ps at FF in func_a), although the top's path adds at least
11.47 ps. The lane flow therefore repairs the samples from 0 with the common
hold margin and keeps every buffer that the repair gives them, and the
credit serves the lane's own sign-off.
