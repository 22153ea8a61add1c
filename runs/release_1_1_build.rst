Twelfth pass: the release 1.1 build of 670c747 and the route repair after the hold buffers
=======================================================================================

The eleventh pass (``release_1_1.rst``) left main at ``670c747`` with a
trial top that had run through the ECO's leakage swaps and stopped in the
hold-buffer session's route. This pass ran the release build of that
commit and a preview of sign-off on the trial, found the release build's
top left with routing violations by the hold-buffer session, and added a
route-repair session to the ECO.

The release build (make-signoff-4)
----------------------------------

``RECORD=1 make signoff`` on a clean clone of ``670c747`` under
``/var/cache``, with an empty ``build/`` and an empty ``HOME``, from 09:52.

- Lane (lane-build-15, 51 min at 8 threads): final netlist and DEF equal
  byte for byte to make-signoff-3's lane. Sign-off beside the top's build:
  **SIGNOFF PASS**, 27 passed, setup +16.1 ps, hold +8.8 ps, 13.81 mW
  (lane-signoff-13, 49 min). The lane parts of ``make power-modes`` ran
  by hand with the rule's commands beside the top's build: 13.809 mW in
  func_a and 9.654 mW in func_b (lane-power-7, lane-power-8).
- Top stages: the 3_place, 4_cts, 5_2_route and 5_3_eco_leakage
  databases are equal byte for byte to the trial's of the eleventh pass.
  Detailed route ended with 0 violations after 13 passes in 82 min
  (top-route-23).
- The ECO's hold-buffer session found one endpoint under its 10 ps
  target (-1.6 ps), put one delay cell in front of it and took up the
  wire of one of the two nets that changed. Its detailed route then
  worked on other nets, and stopped after 64 passes with 20 violations
  (top-eco-24)::

      Viol/Layer          M3     V3     M6
      CutSpcTbl            0      1      0
      Metal Spacing        1      0      0
      Short                4      0     11
      eolKeepOut           3      0      0

  Nine of them lie around ``scan_en_tree_4_12`` near (9 to 11, 199 to
  203) um on M3 and V3, and the eleven M6 shorts run between ``net6927``
  and ``net11803`` along y = 219.0 um, from x = 103.7 to 143.7 um, one
  every 4 um. Neither cluster is near the delay cell's nets. The session
  wrote its database regardless, since it checked only that every net was
  routed, and the final stage, GDS and every later step ran on it.

The route repair
----------------

``flow/scripts/top_eco_reroute.tcl`` runs after the hold-buffer session
when that session's router report is not empty. Each round reads the
report, takes up the wires of every signal net that a violation names
(clock nets only where a violation names no data net), routes them
incrementally, runs detailed route and reads its new report; after three
rounds with violations left it fails, and so does the stage. The make rule
removes the old reports before the hold-buffer session, so a stale report
cannot start or skip it.

Its trial on make-signoff-4's own database, at the stage's 12 threads
(top-eco-25): round 1 took up the wires of the eight nets named
(``_04373_``, ``_07451_``, ``net11392``, ``net11803``, ``net3476``,
``net3487``, ``net6927``, ``scan_en_tree_4_12``).
Its first route pass read 78 violations, the second 10 and the third 0, and
the session wrote the repaired database after 35 minutes, 25 of them in
the router.

The build's own checks
----------------------

Every own check of make-signoff-4 ran on the top with the 20 violations and
passed, each self-test failing on its bad input first:

- flat timing (checks-flat-34): all targets met; setup +10.1 ps (func_a
  and func_b at SS), +323.7 ps in shift; hold +19.3 ps at SS, +11.6 ps at
  TT, +6.0 ps at FF (func_a). Every port that sign-off counts from the
  ideal edge is timed in every mode and corner; the samples' worst hold is
  +15.2 ps (shift FF)::

      mode     corner    setup WNS    setup TNS     hold WNS     hold TNS
      func_a   SS          10.1 ps       0.0 ps      19.3 ps       0.0 ps
      func_b   SS          10.1 ps       0.0 ps      19.3 ps       0.0 ps
      shift    SS         323.7 ps       0.0 ps      19.3 ps       0.0 ps
      func_a   FF         182.0 ps       0.0 ps       6.0 ps       0.0 ps
      margin: worst setup 10.1 ps (func_a SS), goal 5 ps met
      margin: worst hold 6.0 ps (func_a FF), goal 5 ps met
      flat timing: all targets met

- lane insertion against 1.0's table (checks-insertion-4): 32 entries,
  largest move -1.8 ps (lane 6, func_a, SS), limit 5 ps, PASS.
- clocks (checks-clock-24): clk_core 303.3 to 335.5 ps from the port at
  SS, skew 32.2 ps; lanes 235.8 to 280.5 ps from the pin, skew 42.2 ps,
  the modes within 3.7 ps.
- layout (checks-layout-22): SLVT 9.8% lane, 5.6% top, 8.9% whole; lane
  utilization 57.9%; channels 5.508 um; M7 10.5% used, the 28 reserve
  stripes clear.
- gate V1 report (checks-gate-v1-7), scan shift of all 40 chains
  (top-scan-shift-15), the lane's chains and clock mux (lane-checks-10),
  the four-state reset check and the crossings' held buses
  (crossing-hold-4): PASS.
- size report (size-count-11): top 48,333 routed cells (50,398 at 1.0),
  4,006 hold buffers of which 3,614 on scan hops (6,294 and 5,856), 913
  clock gates (633), no dummy loads (64), 150 scan_en tree buffers; lane
  21,449 (21,916) with 1,699 hold buffers (2,116); whole block 219,925
  (225,726).

Sign-off on the trial top
-------------------------

While the release build ran, sign-off ran in full (``-j 4``, without
``--record``) on the trial top of the eleventh pass, that is the final
stage by hand on the ECO's database before the hold-buffer session, with
a GDS streamed by the flow's commands (top-signoff-29). Slack was OPEN on
the eight ``tool:`` rows alone, and record failed, since hold and wire
length moved more than 2% from 1.0's record and the run did not rewrite
it; every other check passed: power 190.11 mW, IR 1.703%, DRC on the 152
sampled windows, LVS, clocks, mutants 29 of 30 and 20 of 20, levels and
goals. The run took 3 h 25 min beside the release build.

Power in every mode (power-modes-2)
-----------------------------------

The commands of ``make power-modes`` ran in the release clone by hand: the
two lane runs beside the top's build (lane-power-7, lane-power-8), and the
top's runs and the shift simulation beside the own checks (top-power-9 to
top-power-11, top-ir-5). ``power_modes.py`` then wrote the summary and
passed::

    level  group              dynamic   leakage     total  source
    mode func_a
    top    lanes              110.206     0.268   110.474  sign-off power check
    top    top logic            4.687     0.050     4.737  sign-off power check
    top    clock network       12.231     0.111    12.342  sign-off power check
    top    SRAMs               61.529     1.031    62.561  sign-off power check
    top    total              188.653     1.461   190.114  sign-off power check
    mode func_b
    top    total              154.318     1.462   155.780  sign-off power check
    mode shift
    top    total               77.550     1.442    78.992  own script (scripts/power_shift.py)
    level  mode        VDD     VSS   load mW  sign-off ir (func_a)
    top    func_a    1.633   1.690   190.114  1.658 / 1.703
    top    shift     0.777   0.826    78.992  -

Against release 1.0 (power-modes-1): func_a 193.6 to 190.1 mW, func_b
157.5 to 155.8 mW, shift 79.8 to 79.0 mW; leakage 1.73 to 1.46 mW. The
top's clock network rose from 9.70 to 12.34 mW in func_a with 280 more
clock gates, 86 more tree buffers and 17 more balance pads; the split of
that rise was not measured.

The hand-off and the abstracts
------------------------------

``make handoff`` wrote every view from the build and read it back
(handoff-11), on the top with the 20 routing violations. ``make
abstract-check`` found the outline, pins and M7 openings of both abstracts
as at 1.0 and no obstruction beyond 1.0's (checks-abstract-4).

The build's verdict
-------------------

The top's sign-off ran with ``--record`` beside the own checks
(top-signoff-30, 92 min): **SIGNOFF OPEN**, 28 checks passed, open on
slack alone and there on the eight ``tool:`` rows of ``signoff/pending``
only, which read hold down to -251.5 ps on the lanes' 2,088 inputs and
output setup down to -197.3 ps (-223.1 and -193.4 ps at 1.0). The routing
check passed (5 of 5) on this top, whose router report lists the 20
violations above. ``make signoff`` ended as::

    pass  lane-build (3096 s)
    pass  top-build (15014 s)
    pass  lane-signoff (2940 s, beside the top's build)
    pass  xcheck (32 s)
    pass  crossing-hold (70 s)
    pass  scan-shift (43 s)
    pass  scan-shift-top (707 s)
    pass  mux-check (50 s)
    pass  flat-timing (1795 s)
    pass  insertion-check (4 s)
    pass  clock-check (330 s)
    pass  layout-check (40 s)
    pass  gate-v1-report (29 s)
    pass  size-report (25 s)
    pass  handoff (832 s)
    pass  abstract-check (4 s)
    FAIL  top-signoff (5501 s, beside the own checks)
    MAKE SIGNOFF FAIL

``runs/signoff.csv`` now holds this build's figures, as both runs wrote
them. The build is not released, because of the routing violations.

Sign-off on the repaired top
----------------------------

The final stage and the GDS ran by hand with the flow's commands on the
route-repaired database (top-final-25), and sign-off ran on it with the
checks that a change of wires can move (top-signoff-31, ``--only
placement,routing,drc,lvs,parasitics,electrical,slack,corners,clocks``,
72 min): placement, routing, DRC on the 152 sampled windows, LVS,
parasitics, electrical, corners and clocks passed, and slack was OPEN on
the eight ``tool:`` rows alone, with the figures of top-signoff-30. The
checks of function, logic, power and the project were not run on it; the
repair changes no cell, and they passed on make-signoff-4's top
(top-signoff-30).

What the next release build needs
---------------------------------

A clean ``RECORD=1 make signoff`` of main with the route repair, started
early in a session: make-signoff-4 took 6 h 33 min, of which the top's
build took 4 h 10 min and its sign-off 92 min. With the stages as they
are, its top should equal make-signoff-4's up to the hold-buffer session
and then take the repair's 35 minutes.
