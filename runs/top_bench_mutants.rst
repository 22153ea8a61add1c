Top bench: surviving mutants, coverage at both levels
=====================================================

After the core pipelining moved the mutant draw, the top's bench caught 25 of
the 30 mutants drawn over all modules, one short of the bar. We ran the
mutants check again on the unchanged bench (run top-mutants-3, commit
4229888, ``signoff run signoff/courser_tfe.toml --only mutants -j 4``) to get
the draw and a command for each mutant::

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivor 16 (all): rtl/tfe_packet.sv:141: u_packet.state[1] inverted in
         'if (hist_done) begin', in the logic of u_packet.accepting (Yosys's $eq, pin A, bit 1 of 3)
   note: survivor 22 (all): rtl/tfe_history.sv:160: bit 0 of a constant inverted in
         'if (rst) begin', in the logic of u_estimator.u_history.read_wait

Survivors 0, 7 and 9 change no output in zero-delay simulation, and the
control draw passed with 18 of 20. We tried the new runs against single
mutants on a copy of the check's mutated bench, built from its command with our
bench, before the full check.

Mutant 16: input stream open during a history read
---------------------------------------------------

In Yosys's reading, the next value of the packet engine's ``accepting`` flag
is a one-hot selection over the state decodes, with the ``default`` arm's 1
when no decode matches. The mutant inverts state bit 1 in the ``HISTORY``
decode on that path only. So one cycle after a ``HIST_READ`` starts waiting
for the SRAM port, ``pkt_in_ready`` rises and stays high through the
execution and the three response words. A request word offered then is
taken by a state that ignores it, and that request never gets a response.

The interface page (Packet streams) says that ``pkt_in_ready`` is low while a
packet is being executed or answered, and that the second of two packets
back to back is accepted only after the first's response has been
presented. The bench already failed a header taken too early, but it never
offered one during a history read. Every history read waited for its own
response before the next request was queued, and nothing looked at
``pkt_in_ready`` while ``pkt_in_valid`` was low.

The bench now checks the stream flag itself and queues requests behind
history reads:

.. list-table::
   :header-rows: 1

   * - change
     - run
     - what it checks
   * - stream monitor
     - all
     - from the cycle after a request's last word moves until its response's
       last word moves, ``pkt_in_ready`` is low in every core cycle, whether
       or not a word is offered
   * - history read with a request behind it
     - ``packets``
     - six ``HIST_READ`` packets in fit traffic, each followed at once by a
       ``READ`` of ``ID``, a ``HIST_READ`` of another lane, or a ``WRITE`` of
       ``LANE_ENABLE`` while the history read's answer is held for 40 cycles;
       both responses in order, the entries against the bench's history
   * - history read first after a core reset
     - ``history``
     - after the 522-block run, a core reset of 16 cycles, then a
       ``HIST_READ`` presented at release and accepted at the third
       ``clk_core`` edge; the entry written before the reset is returned,
       then 16 more rows as before

With mutant 16 the ``fullscale`` and ``history`` runs fail on the monitor and
``packets`` on the header check. The mutants check names ``fullscale``::

   fullscale  2500.813 ns: pkt_in_ready high while a packet is executed or answered
   history    119225.813 ns: pkt_in_ready high while a packet is executed or answered
   packets    2065.813 ns: request header accepted while the previous packet is still being answered

The monitor's failure on this mutant is its bad input. Without a mutant
every run passes.

The interface page does not say what a core reset does to the SRAM contents.
Its reset table lists the history rows, and its Lane clear section makes
clear that these are the row pointers. The bench expects the entries to
survive a core reset, since the SRAMs have no reset, and reads them back.

Mutant 22: reset value of the history read pipeline
---------------------------------------------------

The mutant resets ``read_wait`` to 1. Its only effect is that
``read_data_valid`` is high in the first core cycle after the reset ends, so
the history's read register (``hist_data``, which also gives the leaving
phase) is loaded once more, from the SRAM wrapper that the last read used, on
the second ``clk_core`` edge after release. Both readers of that register
load it before they use it. A packet's history read loads it on the eighth
edge after release at the earliest (header on the third edge, SRAM read on
the sixth, the wrapper's and the selection's registers on the seventh and
eighth), and an event's leaving phase is loaded by the event's own read
before the window sums take it. No port can change, so no test catches the
mutant, and the first-cycle history read above passes with it. The check's equivalence proof did not finish within
its time, so the mutant stays a survivor, as do 0, 7 and 9.

Coverage
--------

Coverage ran at both levels for the first time. Both pass without an
exclusion:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - run
   * - ``tfe_lane``
     - 100% (126 of 126)
     - 100% (40 of 40)
     - lane-coverage-1, lane-function-1
   * - ``courser_tfe``
     - 98.99% (780 of 788)
     - 99.06% (316 of 319)
     - top-coverage-1, top-function-1 and 2

At the top two places are not reached. The mailbox's kept word
(``tfe_mailbox`` lines 56, 57, 68, 69 and the kept arm of line 81) needs a
second word for a lane while the transfer of the first is still open. A lane
retires one block per 256 of its cycles (227.6 ns on clk_a), and each
transfer closes a few lane cycles after ``upd_req`` flips, so at the
specification's clocks the next word for the same lane always finds the
transfer closed. The packet engine's ``default`` arm serves the two unused
state codes. Neither needs an exclusion, because the bar is met.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (top-mutants-3)
     - after (top-function-2)
   * - top mutants, all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - top mutants, control logic
     - 18 of 20
     - 18 of 20
   * - top coverage, lines and branches
     - not run
     - 98.99%, 99.06%
   * - bench, twelve runs
     - pass
     - pass, 20.0 s of simulation in all
   * - mutants check, wall time
     - 771 s, alone
     - 986 s, beside bench and coverage

Run top-function-1 failed only on the pending row
``courser_tfe:mutants:all``, under which nothing failed any more. The row is
removed, and top-function-2 repeated CI's command for the top with no
failing item. CI's function groups of both levels now include coverage
(``scripts/ci.sh``). The top's group took 16.5 minutes at ``-j 4``
(top-function-2, 18.9 minutes in top-function-1 on a busier machine),
against 12.9 minutes for the mutants check alone in top-mutants-3. The
bench and coverage builds run beside the mutants check, so coverage adds
load rather than a step. The lane's group took 13.0 minutes at ``-j 3``
(lane-function-1). Both run in the background of the lane's placement. We
have not run the whole of ``scripts/ci.sh``.
