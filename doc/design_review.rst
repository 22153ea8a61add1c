Design review
=============

Each row is a fault shown by working a concrete case through the plan, with
the fix that the specification now carries and the run that covers it. R1 to
R9 come from the first review, S1 to S5 from the second, P1 to P5
from the review of the area and power recovery after release 1.0, F1 to
F4 from simulation of the 1.1 RTL at ``TIMING_BITS`` 6 and 7 and from a
reading of the flow's checks against the README, and F5 from simulation of
the RTL with the F1 to F3 mends. Bench runs are
named by their ``+test`` name, and a run may chain several, as in
``commit,commit_burst``. Every bench run passes in CI (run ci-34) and under
the sign-off command at both levels, on the RTL and on the final netlists
(runs top-signoff-32 and lane-signoff-16).
The reference model's self-checks are the tests of ``model/test_model.py``,
run by ``make model-test`` and in CI (run ci-34). Other checks are named by
their make target and the last run that passed them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An entry of three 24-bit totals and a 24-bit phase needs 96 bits
       against the SRAM's 64. Two words per entry leave room for only 128
       blocks, and a truncated phase makes the window sums drift.
     - high
     - The entry keeps the low 24 phase bits exactly, with the tones rounded
       to 13 bits and power to 14.
     - bench ``history``, model ``history_window_256`` and
       ``history_entry_fields``
   * - R2
     - With 8 integer phase bits M could keep only 8 fraction bits, and the
       N = 256 intercept weight of 0.0019 rounded to zero. With more fraction
       bits a phase wrap at 20 ppm moved the delay by about half a symbol for
       255 blocks.
     - high
     - Phase, S0, S1 and theta carry 28 integer bits and M 24 fraction bits.
       The leaving entry's upper phase bits are rebuilt from the current
       phase.
     - bench ``wrap``, model ``wrap_start_200ppm``
   * - R3
     - At ``TIMING_BITS`` = 7 a full-scale block has a power of 2^25, which
       needs 26 bits, so 24-bit totals wrap.
     - medium
     - Totals are 2 x ``TIMING_BITS`` + 12 bits wide and every later width
       derives from that.
     - bench ``fullscale``, model ``full_scale_blocks`` at 5, 6 and 7 bits
   * - R4
     - The lane selects live in the register file, so a core reset in func_b
       moved every lane to clk_a while the demux and resampler stayed on
       clk_b.
     - high
     - Select bit k is reset only when the core reset and lane k's reset are
       both asserted.
     - bench ``reset_core``
   * - R5
     - After an odd number of updates ``upd_ack`` is 1. A core reset cleared
       ``upd_req`` and the lane took the difference for a new word. On the
       result side a cleared receiver saw a false edge at release and could
       capture a result that the lane was reloading.
     - high
     - In a reset the receiver's edge register follows its synchronized
       toggle, and the core-side synchronizers are never reset. The mailbox
       rule was narrowed by S2.
     - bench ``reset_core``, ``reset_lane`` and ``reset_min`` (each lane
       released one core cycle after the core)
   * - R6
     - With a full window at N = 256, writing N = 64 left the 192 oldest
       entries in S0 for good. While the windows filled, an M written for N
       points gave a delay of -0.25c for a constant phase c, and a packet
       write into the history left a lasting offset.
     - high
     - Writing N clears every lane. Words go only to enabled lanes once every
       enabled window is full, theta is recomputed after each clear and
       commit, and the history is read-only to packets.
     - bench ``window``, ``commit`` and ``packets``, model
       ``theta_incremental``
   * - R7
     - The platform's SRAM model ORs each write into the old word and starts
       unknown, so at N = 1 the second event subtracted an unknown phase and
       the Farrow word went unknown in netlist simulation. It also drives
       unknown read data after an idle cycle.
     - medium
     - We simulate with our own model of ``fakeram_256x64`` (plain write,
       unknown until written), and the wrapper registers the read data.
     - bench ``window`` at N = 1 on the RTL and the final netlist
       (top-signoff-17), ``make xcheck`` on the RTL (make-signoff-1). The
       four-state check with the routed lane netlist last ran on an earlier
       lane (lane-xcheck-3) and has not run on the lane of lane-signoff-7.
   * - R8
     - A facing SRAM pair draws 10 mW in about 40 x 42 um. At that density
       the top alone would drop 3.3% to 6.8% against its 2% share.
     - high
     - A VDD and a VSS bump site over each pair, half the bump pitch and
       wider M8 and M9 straps over the north band, and the split moved to
       0.5% in a lane and 2.5% at the top.
     - sign-off ir on the routed top (top-signoff-17b: 1.75% VDD, 1.79%
       VSS). ``make top-ir`` at the floorplan with the SRAM sources ran on an
       earlier floorplan (top-ir-2) and has not run on the current one.
   * - R9
     - The mux chain (ICG, OR2, AO22) took 147 ps at SS in RVT against a
       90 ps budget that only SLVT met, and the lane clock came to about
       685 ps against 600 ps.
     - medium
     - LVT first, the test clock folded into the mux as a third gate into
       an OR3, and the mux budgeted at 115 ps (535 ps in all).
     - ``make clock-check``, per-lane insertion in func_a and func_b from the
       top's ports through the trunks and the routed lanes (checks-clock-13:
       333.9 to 382.0 ps, modes within 3.9 ps)
   * - S1
     - Each lane unwrapped its phase from its own first angle. With a true
       delay of 0.5 symbol read as 0.49 on lanes 0 to 3 and 0.51 on lanes 4
       to 7, the two halves started a whole symbol apart and the fit saw a
       large skew.
     - high
     - The start rule places a new lane's phase nearest the lowest started
       lane's phase, corrected by ``OFFSET``, or nearest ``START`` when no
       lane has started.
     - model ``start_rule`` and ``lane_reset_gap``, bench ``reset_lane``
       (the case itself, with 0.49 and 0.51 symbol, and two rounds that
       exercise every fraction bit of the target)
   * - S2
     - With the mailbox copying ``upd_ack`` into ``upd_req`` in a core reset,
       a reset during an open transfer changed req while the lane was
       capturing. Req and ack then chased each other and the lane could
       strobe a second, forged word.
     - high
     - Only a lane reset copies ack into req. A core reset keeps ``upd_req``
       and ``upd_word``, so an open transfer completes.
     - bench ``reset_core`` and ``reset_min`` (reset asserted in each cycle
       of the handshake)
   * - S3
     - Two select writes a few cycles apart reached the mux while the first
       switch was in progress, so each side's first flop saw the other side
       off and both clock gates opened.
     - high
     - The register file applies select changes at least 16 core cycles
       apart, and the lane requires ``clk_sel`` to hold for 16 ns.
     - bench ``mixed_clocks``, ``make mux-check`` on the routed lane
       (lane-checks-8)
   * - S4
     - After a lane reset or a clock switch the fit kept the lane's old
       window, mixing phases from before and after the event for up to N
       blocks.
     - medium
     - The lane clear empties the lane's window and sums, drops its results
       in flight, marks it not started and recomputes theta.
     - bench ``reset_lane``, ``mixed_clocks`` and ``workload_b`` (a result
       that arrives inside a switch's clear), model ``lane_reset_gap``
   * - S5
     - The modulo rule set M's 24 fraction bits against 24 integer phase
       bits and left out w's 4 fraction bits. A wrap then moved the delay by
       a multiple of 1/16 symbol, which the delay field keeps.
     - high
     - Phase, sums and theta carry 28 integer bits, covering the 24 + 4
       fraction bits of M and w.
     - bench ``wrap`` (N = 1, centred weights), model
       ``wrap_n1_centred_weights``
   * - P1
     - At near-zero skew a top scan hop took 0.6 to 0.8 hold buffers
       (5,856 on 8,808 hops at 1.0), because the 26 ps that the flow's
       hold repair asked (10 ps of uncertainty and a 16 ps margin) exceeds
       an SDFHx1's clock-to-output at FF. The chains already follow
       placement, so the margin is the cause.
     - high
     - The hop margin comes from the measured spread between the
       pre-route estimate and extraction on 1.0's hops, and a scripted
       post-route hold repair takes the hops that then miss.
     - spread measured on 1.0's databases (top-cts-22, top-grt-16); hop
       margin 9 ps, 3,411 hops buffered at the tree against 5,663
       (top-cts-23); in the 1.1 build 3,614 hold buffers on hops against
       5,856 (size-count-11), and the post-route session put in one delay
       cell (top-eco-24); its route left 20 violations, which the
       route-repair session after it clears (top-eco-25)
   * - P2
     - Sharing the fit's matrix read port with packet reads makes a READ of
       the matrix, three cycles after its header, meet the six coefficient
       reads of an event, a result's or one of a recompute's. The read must
       then wait or stall the fit, an outcome that the specification does
       not give and the bench does not test.
     - high
     - The second read port stays in 1.1. The change is listed as one that
       needs a specified outcome and a bench test.
     - README, Closed and open
   * - P3
     - A func_b power run at the top counts each lane at its own run's
       power, which is the func_a workload (14.56 mW a lane, 116.5 of the
       193.6 mW).
     - medium
     - The lane's func_b figure comes from a lane run of workload_b over
       its sustained window on clk_b, and the top's func_b run counts each
       lane at that figure.
     - ``make power-modes``: lane 10.19 mW in func_b (lane-power-4), top
       157.5 mW with the lanes at that figure (top-power-7); on the 1.1
       build 9.65 mW and 155.8 mW (lane-power-8, top-power-10)
   * - P4
     - The port budgets count from the mean clock arrival at the lanes'
       port registers, which the DSP balances its demux and resampler
       clocks to. Flat timing of a new build counts from the new mean, so a
       lane tree 10 ps later passes every check while a user of 1.0 loses
       hold at the sample inputs.
     - high
     - Each lane's mean at its port registers stays within 5 ps of 1.0's
       insertion table in every mode and corner, checked on every build.
     - ``make insertion-check`` (self-test in CI; checks-insertion-1 on
       1.0, checks-insertion-2 on a lane moved 6 ps; checks-insertion-4 on
       the 1.1 build, largest move -1.8 ps)
   * - P5
     - A leakage swap by slack alone reaches the SLVT core clock tree and
       its gates, which carry no data slack to stop it. In LVT clk_core
       arrived at 386.0 ps against 350 ps.
     - high
     - The post-route leakage swap takes data-path cells only. Clock gates,
       latches, the clock mux and every cell that drives a clock net keep
       their flavour, as in the other ECO steps.
     - ``flow/scripts/top_eco_leakage.tcl`` and the lane's
       ``lane_eco.tcl``: top SLVT 9.4% to 5.1% (checks-layout-16), lane
       27.5% to 9.8% (checks-layout-20); clk_core reached 351.0 ps on a
       trial (checks-clock-15) until the clock-gate groups were cut to 12
       registers; on the 1.1 build 303.3 to 335.5 ps at SS
       (checks-clock-24), SLVT 5.6% at the top and 9.8% in the lane
       (checks-layout-22)

   * - F1
     - ``evt_ready`` was low while a recompute was pending or running, a
       request during a recompute set it pending again, and each recompute
       first waited for the 38-cycle pipeline to drain. Three COMMITs 61
       cycles apart with all eight lanes finishing together held results
       past the next block, so lanes 5 to 7 overran, lost both results and
       were cleared, which asked for a fourth recompute. A COMMIT every
       95 ns, or one lane reset every 91 ns, lost results on every lane.
     - high
     - The estimator takes a result in every eighth cycle whatever the fit
       is doing. A lane clear takes the lane out of theta with one event of
       the fit's own, and a recompute is eight such events, one per lane,
       all in window slots that no result uses. A COMMIT with the matrix
       clean changes nothing.
     - bench ``commit_burst`` (in the run ``commit,commit_burst``) and
       ``clear_storm`` (in ``reset_lane,clear_storm,clear_latency``)
   * - F2
     - With lane 7 cleared (LANE_ENABLE 0x7F) while lanes 0 to 6 ran on
       clk_a, the recompute held lane 6's result for the drain and the
       recompute, and its word reached the pins 164.5 ns after the block's
       last beat (171.6 ns at worst over 80 placements) against 160 ns. A
       COMMIT with the matrix clean did the same, up to 186 ns.
     - high
     - As F1. No own event takes a slot that a result can use, so the
       Latency table's 117.6 ns holds in every case.
     - bench ``clear_latency`` and ``commit_burst`` (latency of every word,
       against 160 ns)
   * - F3
     - At N = 3 a phase common to every lane at 2^20 symbols gave a delay
       of -1/16 symbol. No integer M makes the delay row's response to a
       common phase exactly 2^24 unless N is a power of two, and the
       residue multiplies the absolute phase, which grows without bound.
     - high
     - ``WINDOW`` accepts only N = 1, 2, 4, ..., 256. The specification
       (Fit matrix) bounds the word against the exact fit at every
       accepted N.
     - bench ``window_exact`` (in ``window,window_exact``), model
       ``window_lengths``,
       ``common_phase_every_window`` and ``word_accuracy``
   * - F4
     - The detailed-route stages of both levels never read the router's
       report, so a route with 15 shorts went on to every later step
       (make-signoff-4). The gate V1 report read the database before the
       ECO's routed changes, and the eight ``tool:`` rows waived every
       endpoint of their items, not only the lane ports that they name.
     - high
     - Every detailed-route stage fails on a violation in the router's
       final report, the gate V1 report reads the shipped database, and
       ``make tool-rows-check`` fails ``make signoff`` on a failing
       endpoint under those items that is not a named lane port.
     - ``make route-report-self-test`` and ``make tool-rows-self-test`` in
       CI; the route check in the lane build of this repair (0 violations)
       and in the top trial, which it stopped on one short
       (top-route-25 to top-route-28), and in the release build of main, where the
       router reached 0 (top-route-29); the tool rows check on that build's
       sign-off (make-signoff-6)
   * - F5
     - A clear event that waited past the 32-cycle clear for a free window
       slot released the lane in the cycle it was injected, five cycles
       before it zeroed the fill count. With lane 7's select changed just as
       lanes 0 to 6's results were taken, ``STATUS`` read 0x047f00ff (lane
       7 full, words enabled) for those cycles, and a word for lane 6 was
       built from a theta that still held lane 7's old sums.
     - high
     - A lane stays held, not full and not granted, from the start of its
       clear until its clear event has zeroed its fill count and sums.
     - bench ``clear_refill`` (in
       ``reset_lane,clear_storm,clear_latency,clear_refill``)

Coverage status
---------------

What has run on the builds that the specification describes:

- The model's self-checks (19) pass (ci-34).
- The bench, with the F1 to F3 and F5 tests, passes under the sign-off
  command at both levels, on the RTL and on the netlists (top-signoff-32,
  lane-signoff-16), and in CI (ci-34). The checks behind R1 to R7, S1 to S5,
  F1 to F3 and F5 are listed by run at the top of ``tb/courser_tfe_tb.sv``.
- The four-state reset check passes on the RTL (make-signoff-1). With the
  routed lane netlist in every lane it passed on an earlier lane
  (lane-xcheck-3), and has not run on the lane of lane-signoff-7.
- Sign-off ir on the routed top reads 1.66% VDD and 1.70% VSS against 2.5%
  (top-signoff-32), and in the lane 0.39% and 0.35% against 0.5%
  (lane-signoff-16). The floorplan-stage drop run read 0.77% VDD and 0.84% VSS
  with the SRAM sources alone (top-ir-2), an estimate on an earlier
  floorplan, and has not run on the current one.
- The mux check passes on the routed lane with 200 selects each way: the
  shortest lane-clock pulse is 444.5 ps and the worst switch 6.33 clk_a
  cycles (lane-checks-8). Selects closer than about 4.5 ns open both gates,
  which the 16-cycle hold prevents (a trial on the placed lane, in the record
  of own-checks-2).
- Per-lane insertion from the top's ports is 333.9 to 382.0 ps at SS, 236.9
  to 281.2 ps of it from the lane's pins, and the modes differ by at most
  3.9 ps (checks-clock-13).

Raised without a failing case
-----------------------------

Three points were raised without a case that shows a fault, and were left
to the first synthesis and placement. The fit engine may need more than its
6,000 cells to keep one event every eight core cycles. At ``TIMING_BITS`` = 7
the product stage nears the 889 ps period. The test clock mux on clk_core
may push its tree past the 300 ps budget.

.. list-table::
   :header-rows: 1

   * - point
     - outcome
   * - fit engine size
     - not settled by unit. The top's own logic synthesizes to 40,314 cells
       against the plan's 16,000 (top-signoff-16), and no run counts the fit
       engine's share.
   * - product stage at ``TIMING_BITS`` = 7
     - not run. ``TIMING_BITS`` is 6, and the lane meets setup at 6 bits by
       +9.0 ps at SS (lane-signoff-7).
   * - core tree past 300 ps
     - yes. clk_core reaches its registers in up to 345.9 ps from the port
       at SS, inside the 350 ps limit only with the tree in SLVT
       (checks-clock-13).
