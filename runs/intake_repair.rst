Thirteenth pass: result intake, window lengths and route checks
===============================================================

Simulation of the 1.1 RTL (``dd87dc3``, the RTL of release 1.0) at
``TIMING_BITS`` 6 and 7 showed three design faults, and a reading of the
flow showed three checks weaker than the README said. The design review
keeps the cases as F1 to F4. This pass mended all of them in one change of
RTL, bench and flow, and laid the top out again.

The faults and the mend
-----------------------

- Results lost (F1) and words late (F2). ``evt_ready`` was low while a
  recompute was pending or running, a request during a recompute set it
  pending again, and each recompute first waited for the pipeline to
  drain. The estimator now takes a result in every eighth core cycle
  whatever the fit is doing. A lane clear takes the lane's sums out of
  theta with one event of the fit's own, and a recompute after a
  ``COMMIT`` is eight such events. They take window slots that no result
  uses (results reach the window with the slot counter at 7, measured on
  the bench), so they never delay a result. A ``COMMIT`` with the matrix
  clean changes nothing.
- Wrong delay at N not a power of two (F3). ``WINDOW`` accepts only
  N = 1, 2, 4, ..., 256, and so do ``model/fit_matrix.py`` and the model.
  The specification's Fit matrix section bounds the word against the
  exact least-squares fit at every accepted N; the model compared about
  3.9 million words with that bound and found none over it (model-bound-1).
- Checks (F4). Every detailed-route stage fails on a violation in the
  router's last report, the gate V1 report reads ``6_final.odb``, and
  ``make tool-rows-check`` fails ``make signoff`` on a failing endpoint
  under the ``tool:`` rows' items that is not one of their lane ports.

Bench
-----

Four tests were added and chained into existing runs, since sign-off
allows twelve: ``commit_burst`` (``commit,commit_burst``), ``clear_storm``
and ``clear_latency`` (``reset_lane,clear_storm,clear_latency``) and
``window_exact`` (``window,window_exact``). On ``dd87dc3``'s RTL
(bench-intake-1)::

   commit_burst   2517.263 ns: lane 5: RESULTS5 rose by 7 while HIST5 bits 7:0 moved by 5
   clear_storm    3134.263 ns: lane 0: RESULTS0 rose by 10 while HIST0 bits 7:0 moved by 8
   clear_latency  3021.009 ns: lane 5: word 178.689 ns after the block completed at 2842.270 ns, limit 160 ns
   window_exact   2041.263 ns: opcode 1 address 0003 answered status 0, expected 3

On the mended RTL all twelve runs pass (bench-intake-2), at ``TIMING_BITS``
7 too (bench-intake-3), with the worst latency 114.7 ns in
``commit_burst``, 105.8 ns in ``clear_latency`` and 111.1 ns in
``window_exact``. ``reset_min`` now expects ``STATUS`` bit 25 low after a
lane clear, and ``commit`` writes ``WEIGHT6`` before its recompute in
traffic, since a clean ``COMMIT`` does nothing.

CI on ``5dcecfc`` (ci-29) passed 13 steps and failed ``xcheck`` and
``crossing-hold``: Icarus Verilog stopped on the window unit's event valid,
used before its declaration, which Verilator and the synthesis front end
accept. ``52fa4f9`` moves the declaration. Its synthesis equals
``2615b60``'s apart from the source attributes (the netlists without them
hash alike), so the trial below, synthesized from ``2615b60``, carries the
logic of main. CI on ``9eccadd`` (ci-31) passed all 15 steps in 1471 s.

Mutants in ci-31: the top's draw leaves 7, 22 and 24 alive (27 of 30), the
lane's control draw 96 and 106, and the check passes. Mutant 24 takes a
stage out of lane 7's reset synchronizer; with the lane released one core
cycle after the core, the core then sees both released together and
starts no clear. Before the mend that clear started a recompute, which
``reset_min`` read in ``STATUS``; now it acts on a lane that the core reset
has already emptied, so the bench no longer sees it.

Lane
----

The lane's RTL did not change. Its build on main's flow (lane-build-16,
22 min at 8 threads) routed with 0 violations, and the new check read the
router's empty report::

   lane detailed route: 0 violations in build/tfe_lane/5_2_route_drc.rpt

Top trial
---------

``make top-views top-final`` on main's checkout with the mended RTL of
``2615b60`` and the flow of ``2a09fb0``:

- synthesis: 40,636 cells, 11,454 um2 with the SRAMs;
- placement (top-place-13): HPWL 370,006 um, legalized 386,654 um; setup
  -26.4 ps in the flow mode at SS before the tree, on a register-file read
  path;
- global route with its repair (top-grt-34): overflow 0 on every layer,
  setup +25.9 ps and hold +7.9 ps in the flow mode;
- detailed route (top-route-24): 28,285 violations after the first pass,
  26 from the 14th, 1 from the 22nd, and still 1 at the 43rd, whose
  stubborn-tile passes took several minutes each. The violations lay at
  two spots of the north band, M2 shorts, spacing and end-of-line rules
  near (196, 171) and (125, 172) um. We stopped it there.

The stage now fails on any violation, so the route would have stopped the
build. The repair rounds of the hold buffers' route repair became the proc
``repair_route`` (``flow/scripts/route_report.tcl``) and a session of their
own after the detailed route (``flow/scripts/top_route_repair.tcl``), which
writes ``5_2_route.odb`` only from a clean report. The router stops after
30 passes, since the repair takes what is left. The release build started
on ``2615b60`` and again on ``9eccadd`` was stopped both times, the second
in the lane's route, so that the trial's route could run on the repaired
flow at once (make-signoff-5 was not completed).

The trial's top, routed again
-----------------------------

.. image:: courser_tfe_intake_trial.png

The trial top after its detailed route (top-route-25), over its cell
density, drawn by ``make runs/courser_tfe_intake_trial.png`` with
``PICTURE_ODB`` set to ``build/courser_tfe/5_2_route_routed.odb``.

On main's checkout the synthesis stamp was brought to the RTL of
``52fa4f9`` without a new synthesis, since the netlist would differ in
source attributes alone, and ``make top-final`` then ran from the detailed
route on, with the flow of ``fc4e05b`` and later.

- Detailed route, 30 passes (top-route-25): the same violation counts
  pass for pass as top-route-24, which shows the route repeats at 12
  threads, ending with one short on M2 between ``_24056_`` and
  ``_24057_`` at (195.66, 171.05) um::

      violation type: Short
          srcs: net:_24056_ net:_24057_
          bbox = (195.6550, 171.0540) - (195.6920, 171.0720) on Layer M2

  The 4 x 3 um around it hold 60 cells, nearly all NAND2x1, OA211x2,
  OR3x1, AND3x1 and INVx1 of the history's row pointers
  (``u_estimator.u_history.g_row[*].lane_row`` and ``lane_leaving``) with
  five of their scan flops: a spot of high pin density in the north band.
- Route repair (top-route-26): round 1 took up the wires of the two nets,
  and the router stopped on the SE pin of
  ``u_estimator.u_hist2.u_data_gate.u_icg_clone6`` (DRT-1231), a net that
  the repair had not touched. ``36e7fbc`` takes up such a pin's wire and
  routes again, as the hold buffers' session does. Run again on the same
  routed database (top-route-27), the router's passes read 100, 32, 22
  and then 1 in each of the next five; we stopped it there, since a
  round of the repair had no pass limit and would have gone on to 64.
- The repair's rounds now stop after 10 router passes, and from the
  second round on they also take up the signal nets of every cell within
  1 um of a violation, since the router came back to the same spot after
  routing the two named nets alone. On the same routed database
  (top-route-28) round 1 read 100, 32, 22 and then 1, and ended with the
  one violation; round 2 took up 67 nets around it and read 618 after its
  first pass. It was still running when this record was written, so it
  has no outcome here.

What stands open
----------------

The top of main's RTL has no clean route, and nothing after the route
(ECO, final stage, GDS, sign-off, own checks, power) has run on it. If
the repair's rounds do not clear the spot, it needs room at placement for
the history's row-pointer logic (cell padding or a lower density there).
Then ``RECORD=1 make signoff`` on a clean clone of main gives the release
build: on this machine about 22 min for the lane, some 3 h for the top and
about an hour for the top's sign-off beside the own checks, judged from
this pass's stages.
