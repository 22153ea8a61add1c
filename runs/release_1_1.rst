Eleventh pass: the recoveries combined, and the release 1.1 build
===============================================================

The tenth pass tried each recovery on its own (``tenth_pass.rst`` and the
item records named there) and left three things open before a release:
clk_core's insertion, one clock gate's clock-pin slew, and the post-route
delay-cell session, which had never finished. This pass settled those,
changed the abstract check where it read more than the drop-in needs, and
ran the release build.

clk_core insertion and the clock gate's slew
--------------------------------------------

On the hop-margin trial clk_core reached its latest register at 351.0 ps
at SS (checks-clock-15, limit 350 ps; 345.9 ps at 1.0), and the far
registers of ``u_regfile.g_matrix[3].u_gate.u_icg`` read 67.0 ps of clock
slew at TT (limit 60 ps). Both come from the same stage. The tree stage
clones each clock gate into groups of at most 16 registers within 40 um,
and every such group is driven by its own ICGx8DC with no buffer below it.
The register file's 48 matrix gates each drove 16 registers spread over
about 35 by 37 um, and that stage took about 30 ps at SS.

We ran the tree stage on the combined run's placement and views
(top-grt-30) in scratch sessions at 4 threads, with the leaves ranked by
the middle of their registers' arrivals before the balance step
(top-cts-35 and top-cts-36):

.. list-table::
   :header-rows: 1

   * - gate groups
     - gated nets
     - latest leaf as built (ps after the core mux)
     - after the balance
   * - at most 16 registers (1.0's rule)
     - 631
     - 268.4, the matrix leaves (four 16-register gates each) at 263 to 268; an SRAM's buffer at 260.4
     - 252.9 to 274.4
   * - at most 12 (so 13 to 16 become two of about 8)
     - 912
     - 260.8, an SRAM's clock buffer; register leaves at 252.2 and earlier
     - 240.4 to 266.3
   * - at most 8
     - 1,208
     - 260.8, as with 12
     - stopped
   * - at most 8 where wider than 30 um, else 16
     - 736
     - 269.8, a leaf over three 16-register gates; leaves over two such gates at 265
     - 250.0 to 277.4

So any gate left with 16 registers makes its leaf the latest one, and the
balance then pads every other leaf up to it. With groups of at most 12 the
latest leaf is an SRAM's clock buffer, which no gate rule moves, and the
register leaves sit 8 ps under it. The tree stage now uses 12
(``top_cts.tcl``, clock gate clones). The cost is 281 more ICGx8DC
(0.70 um2 each, about 197 um2). Smaller gates for the 8-register groups
would take part of that back, but a gate of another delay under the same
leaf widens that leaf's spread, which the balance cannot pad away; this
was not tried.

The clock-slew ECO session gave a gate still over 58 ps double-width wires
for the hold-buffer session to route again; that route read 1,395
violations after its first pass and was not seen to finish (top-eco-18).
With the cause fixed at the tree, the session now reports such a gate and
leaves it for sign-off's clock-slew check, and the hold-buffer session
routes only the nets that its delay cells change.

The post-route delay-cell session, end to end
---------------------------------------------

The ECO's last three sessions ran at 6 threads on the hop trial's database
before its clock-gate session (top-eco-22, the route of top-route-15). The
hold-buffer session found no hop under 6 ps and one port path under 10 ps
(-1.2 ps, ``scan_in[32]`` to its chain head), inserted one delay cell and
took up the wires of two nets:

.. code-block:: text

   hold buffers inserted: 1, endpoints still under their target: 0
   nets changed: 2, wires taken up: 1, nets without wire before detailed route: 2
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   after routing: 4 hops under 6.0 ps (worst 5.9), 0 other endpoints under 10.0 ps (worst 1000000000.0)
   worst slack max 11.5

The incremental route spent about 20 minutes on pin access and 33 minutes
in four passes, at a peak of 20.1 GB. The four hops at 5.9 ps read that
way only in the fresh extraction after the route and were not touched; flat
timing asks 5 ps. (The figure 1000000000.0 is the session's value for "no
endpoint in the report", printed as it is.)

The abstract check
------------------

The rebuilt lane's abstract LEF has the outline, every pin shape and the
M7 state of 1.0's (M7 is not blocked in the lane), but its twelve
obstructions on M1 to M6 and the threshold-voltage layers are the box of
the placed cells, which moved in by 0.120 and 0.114 um at the two ends:
0.181 to 33.971 um against 0.061 to 34.085 um. A top routed against 1.0's
abstract stays clear of a smaller obstruction, so the check now holds the
outline, the pins and the M7 obstructions (and so the openings) exact, and
accepts an obstruction below M7 only where each of its shapes lies inside
one of 1.0's on that layer. Its self-test gained a lane M4 obstruction
grown to the outline's west edge, which fails (checks-abstract-3).

The release build, stopped
--------------------------

``RECORD=1 make signoff`` ran on a clean clone of ``3deb439`` with an empty
``build/`` and HOME from 02:27 UTC (make-signoff-3). The lane built in 46
minutes and its sign-off gave SIGNOFF PASS with the figures of
lane-signoff-12 (setup +16.1 ps, hold +8.8 ps, 13.809 mW). The top then
went wrong at its placement, and the build was stopped at 06:23 UTC in the
top's detailed route, since it could no longer reach sign-off inside the
session. Nothing of it is released.

Placement
~~~~~~~~~

The top's global placement is timing-driven and ran to the default
overflow of 0.1. Release 1.0's run diverged at iteration 410 and went back
to its snapshot of iteration 382 (overflow 0.163), which legalized to
378,077 um of HPWL. With the rebuilt lane's views the run followed the same
path to iteration 400 (318 mm either way) and did not diverge, so it went
on to 0.097 at iteration 421 while the HPWL rose to 392 mm (top-place-11):

.. code-block:: text

   1.0:          410 |   0.1887 |  3.661876e+05 |  +14.68% |
                 [WARNING GPL-0999] Revert to iter:  382 overflow: 0.163 HPWL: 316154368
   release 1.1:  410 |   0.1193 |  3.454943e+05 |   +8.57% |
                 420 |   0.1307 |  3.865444e+05 |  +11.88% |
                 421 |   0.0965 |  3.922611e+05 |          |
                 legalized HPWL         443511.7 u

The rest followed from the longer wires: 924 setup endpoints for the
placement's repair (493 at 1.0), 619,658 um after global route (563,283 at
1.0), +4.5 ps of setup after its repair (+27.6 ps in the combined trial
top-grt-30), and a detailed route that read 28,670, 8,193, 7,156, 2,483,
1,954 and 1,630 violations after its first six passes, where 1.0's read
342 after its fourth (top-route-21). The placement now stops at an
overflow of 0.15 (``top_place.tcl``); on the release build's floorplan and
views it legalized to 377,985 um (top-place-12).

Clock tree
~~~~~~~~~~

The tree of the release build (top-cts-37) had its target at an SRAM's
clock buffer, 262.7 ps after the core mux, as the trial of 12-register
groups predicted, but the balance left registers from 210.3 ps: the nine
behind ``u_estimator.u_cordic.g_step[1].u_gate.u_icg_clone5``, a gate that
the builder hung on a fifth-level buffer beside six leaf buffers. A pad in
front of that buffer would delay its leaves too, so none was kept. The
balance step now pads such a gate on its own clock pin when its registers
come a pad or more before the latest leaf; on the same placement that gate
took one pad and the registers came 243.4 to 269.3 ps after the mux, a
spread of 25.8 ps against 58.9 (top-cts-38).

scan_en
~~~~~~~

After global route, the input of the scan_en tree's root read 362.3 ps of
slew at SS against 320 (top-grt-31). That is the 184 um wire from the port
buffer at the north edge to the root at the loads' centre, the same
distance as in the scan_en trial, where global route put it on faster
layers. The tree is dont_touch, so repair leaves it. A BUFx16f relay now
stands halfway (92 um from the port buffer), and on the release build's
placement no pin was over its limit after global route (top-grt-32).

The trial of main's top
-----------------------

Main's top (``474716f``) then ran from the release build's floorplan and
lane views with the flow's thread counts: placement top-place-12, tree
top-cts-40, global route top-grt-33, and the detailed route, ECO and final
stages by the commands of ``flow/courser_tfe_back.mk`` in a scratch
worktree. At the tree the latest leaf came 255.9 ps after the core mux as
built, and the balance left the registers and SRAMs at 238.8 to 258.9 ps
(1.0: 250.9 to 272.5). Global route had no overflow and 549,018 um of wire,
with +17.3 ps of setup and +3.8 ps of hold in the flow's estimate.

After the tree, the stages ran by the flow's own commands at its thread
counts: global route (top-grt-33) had no overflow and 549,018 um of wire
(563,283 at 1.0), with +17.3 ps of setup and +3.8 ps of hold in the flow's
estimate; detailed route (top-route-22) read 24,900 violations after its
first pass and 0 after the thirteenth, in 84 minutes beside a CI run, with
459,152 um of wire. The ECO (top-eco-23) made 51 setup, one slew and nine
hold swaps, five verified hold swaps, no clock-gate swap (no gate's
registers over 58 ps of clock slew at TT), and moved 2,051 of 3,260 SLVT
data cells to LVT. Its hold-buffer session found no hop under 6 ps and one
port path at -1.6 ps, put one delay cell there and was stopped in the
first pass of its incremental route for lack of time, so the final stage ran by hand on
the database before it (top-final-23, no GDS), and the checks ran on that:

.. code-block:: text

   margin: worst setup 10.1 ps (func_a SS), goal 5 ps met
   margin: worst hold 6.0 ps (func_a FF), goal 5 ps met
   flat timing: all targets met

   clk_core at SS, from the port to the top's registers and SRAMs, in ps
   mode      sinks     min    mean     max   skew
   func_a     8882   303.3   318.6   335.5   32.2
   flat clock: all targets met

   32 entries against 1.0, largest move -1.8 ps (lane 6 func_a SS), limit 5.0 ps
   INSERTION CHECK PASS

   ok   slvt: lane 2104 of 21449 cells, 9.8 %, limit 35 %
   ok   slvt: top 2710 of 48332 cells, 5.6 %, limit 35 %
   ok   slvt: whole design 19542 of 219924 cells, 8.9 %, limit 35 %
   layout check: all targets met

   courser_tfe routed, by kind
     clock gates                       913     638.1  ICGx8DC 911, ICGx2 2
     hold buffers                    4,005     393.2  HB4xp67 3472, BUFx2 533
     balance pads                      233      27.2  BUFx4f 233
     clock tree dummy loads              0       0.0
     scan_en tree buffers              150      37.7  BUFx12f 128, BUFx8 20, BUFx16f 2
     standard cells, placed         48,332

The flat figures come from the make rule's nine sessions (checks-flat-33),
the clock figures from the clock check on them (checks-clock-23, its
self-test not run), the insertion from ``make insertion-check`` on the same
results (checks-insertion-3), the layout and size figures from ``make
layout-check`` and ``make size-report`` (checks-layout-21, size-count-10).
``runs/courser_tfe_trial_1_1.png`` is the placed and routed trial top.

What this pass did not do
-------------------------

- No release 1.1: the release build was stopped, and main's top has not
  been through sign-off's own run, the GDS, the hand-off or the abstract
  check on its own LEF.
- The top's power in func_a, func_b and shift at 1.1 was not measured; the
  lane's was (lane-power-5 and lane-power-6).
- The delay-cell session's incremental route on the trial was stopped in
  its first pass; on the hop trial's route the same session finished clean
  (top-eco-22).
- The clock-gate split adds 280 ICGx8DC (913 gates, 638.1 um2, against
  633 and 442.2 um2 at 1.0), which takes back most of the area that the hop
  margins recovered (hold buffers 631.9 to 393.2 um2). Smaller gates for
  the 8-register groups were not tried.
