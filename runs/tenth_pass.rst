Tenth pass: power by mode and recovery trials toward release 1.1
================================================================

This pass measured release 1.0's power in all three modes, added the two
checks that a drop-in 1.1 needs, and tried each area and power recovery
on 1.0's databases, one at a time. No build has combined the recoveries to
GDS, so release 1.1 is not built. The item records are
``power_modes.rst``, ``release_checks.rst``, ``lane_recovery.rst``,
``top_scan_enable.rst`` and ``top_hold_recovery.rst``; this record holds
what lies between them.

The tool rows, tried again
--------------------------

Slack and clocks ran again with signoff 1.6d on the release build
(top-signoff-28). The eight rows stand as released, with the same figures:

.. code-block:: text

   OPEN  slack        55 of 63 items passed, 184 s
         fail hold/func_b/SS: -0.22309 ns (at least 0), scan_in[23] to u_lane5/scan_in[3]; 2088 of 20458 endpoints miss
   PASS  clocks       15 of 15 items passed, 1674 s

The views are written one corner a session, as they were for release 1.0,
so the fast view's clock-to-output is its own.

The recoveries together, to global route
----------------------------------------

The hop margins, the scan_en tree and the dummy-load removal were merged and
run from 1.0's placement with 1.0's lane (top-grt-30). The lane views came
out byte-identical to 1.0's, so the run started at the tree:

.. code-block:: text

   scan_en tree: 149 buffers below the port buffer, fanouts 4 4 8, 73.9 loads a leaf
   clock tree dummy loads removed: 64
   balance: 223 pads
   [INFO RSZ-0032] Inserted 299 hold buffers.
   [INFO RSZ-0032] Inserted 3338 hold buffers.
   global route: overflow 0, after repair worst slack max 27.6, min 9.0, tns 0

.. list-table::
   :header-rows: 1

   * - figure, flow's estimate
     - 1.0 (top-cts-21, top-grt-15)
     - together (top-grt-30)
   * - hold buffers, tree stage (repair's count)
     - 4,756
     - 3,637
   * - setup after global-route repair
     - -28.9 ps, TNS -1,809 ps
     - +27.6 ps, TNS 0
   * - hold after global-route repair
     - +13.4 ps
     - +9.0 ps
   * - overflow
     - 0
     - 0

Detailed route was stopped after 54 minutes, because two other top routes
and an ECO were running and memory had run into swap. Nothing after global
route was judged on the combination.

What stopped the release
------------------------

- clk_core reached 351.0 ps at SS against 350 ps on the trial with the new
  hop margins (checks-clock-15). Its tree is built as at 1.0, and 1.0 had
  4.1 ps to spare, so a changed route alone can cross the limit.
- On that trial one clock gate read 67.0 ps of clock-pin slew at TT in the
  flow's session (limit 60 ps). The ECO's answer, double width and spacing
  for the gate's net, has not completed a route.
- The post-route delay-cell session did not finish on any database
  (top-eco-18), so the new ECO rule has not run end to end.

Not run
-------

No 1.1 build went through ``make handoff``, ``make insertion-check`` or
``make abstract-check``; both checks pass on 1.0's build. The top was not
rebuilt with the new lane, and no sign-off of the top ran in full on a
trial (each trial's timing run was stopped before its clocks, sdc,
constrained and exceptions checks).
