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
