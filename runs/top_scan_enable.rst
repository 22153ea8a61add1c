Top scan enable tree and clock-tree dummy loads
===============================================

``scan_en`` drives 9,455 loads at the top: the SE pins of the core's 8,816
scan flops, the test enables of its 631 clock gates (173 from synthesis and
458 clones) and the eight lanes' ``scan_en`` pins. In shift it has half a
``scan_clk`` period, 2,500 ps, counted from the mean clock arrival at the
top's registers. In the functional modes it is held at 0 by case analysis.

Release 1.0 built no distribution for it. Placement's ``repair_design``
strung the loads on a chain of 345 BUFx16f, up to 38 deep, that wanders
across the band. The clock-tree stage left it alone, and global route gave
the lanes a binary trunk from the port buffer. On the routed top the net
held 398 buffers below a hold buffer on the port net, 363 of them
BUFx16f, and the SE pins sat 4 to 44 buffers from the port. The ECO then
swapped five of the chain's buffers from RVT to LVT to bring the flow's
scan_en setup from +4.5 to +38.6 ps (top-eco-14). This pass replaces the chain with a tree,
takes off the clock tree's dummy loads, and runs one trial from 1.0's
placement to GDS (top-cts-34 to top-final-20).

The scan enable tree
--------------------

The tree is built in ``flow/scripts/top_cts.tcl``, after the clock-gate
clones and before the core clock tree. Every load below the port buffer is
collected, the chain's buffers and nets are deleted, and the loads are
split by location into groups of equal count, cutting the longer side of
each group in turn. Each group gets a buffer at the centre of its loads:

.. list-table:: Tree levels
   :header-rows: 1

   * - level
     - buffers
     - cell
     - fanout
   * - port buffer
     - 1
     - BUFx16f (was BUFx2)
     - 1
   * - 1
     - 1
     - BUFx16f
     - 4
   * - 2
     - 4
     - BUFx8
     - 4
   * - 3
     - 16
     - BUFx8
     - 8
   * - 4 (leaves)
     - 128
     - BUFx12f
     - 73 to 74

All cells are RVT, since the path has some 1.7 ns to spare. The leaves were
first BUFx4f, which read up to 354 ps of slew at SS on 74 SE pins of about
1 fF in the placement estimate (top-cts-31). Extraction has read such nets
1.6 times slower than the estimate (top-signoff-3), so the leaves became
BUFx12f, at 151 ps (top-cts-32). The tree's nets and cells are set
``dont_touch``, which the database keeps, so the repairs of the clock-tree
and global-route stages and the ECO leave it alone. The global-route
stage's scan enable trunk is gone, since the tree reaches the lanes' pins
as well.

From the placement estimate on the trial's global-route database, the SE
pins see scan_en 487.1 to 531.7 ps after the port buffer's input at SS and
314.2 to 355.2 ps at FF, and the lanes' pins 491.1 to 523.3 ps at SS:

.. code-block:: text

   buffers below the port buffer: 149, masters BUFx16f_ASAP7_75t_R 1 BUFx8_ASAP7_75t_R 20 BUFx12f_ASAP7_75t_R 128
   buffer depth of loads: 5 9455
   corner slow: SE setup 1681.5 (u_estimator.u_cordic.g_step[3].next_x[5]$_DFF_P_/SE), hold 338.2 (u_estimator.u_unwrap.base_angle[8]$_DFF_P_/SE)
   corner fast: SE setup 1918.0 (u_estimator.u_cordic.g_step[3].next_x[5]$_DFF_P_/SE), hold 205.8 (u_estimator.u_history.hist_data[10]$_DFF_P_/SE)

With over a nanosecond of setup left, the ECO's scan_en setup swaps in
``flow/scripts/top_eco_hold.tcl`` had nothing left to do, so they are
dropped.

On the trial's final database, read in the flow's mode with its extracted
parasitics (top-final-21), the tree gives the SE pins 470.3 to 565.3 ps at
SS and 298.9 to 400.1 ps at FF, and the lanes' pins 507.1 to 523.0 ps at
SS. Extraction about doubled the spread of the estimate (94.9 against 44.6
ps at SS), and the worst slew at an SE pin is 274.5 ps at SS
(``g_lane[4].u_receiver.tone_re[6]``), under the 320 ps limit but 1.8
times its estimate. In flat timing (checks-flat-25) scan_en keeps +1,385.1
ps of setup in shift at SS, on the test enable of lane 1's Farrow gate
inside the lane, and +198.0 ps of hold at FF on an SE pin of the top:

.. code-block:: text

   scan_en shift SS setup worst 1385.1 at u_lane1/u_return.u_farrow_gate.u_icg/SE, through the lanes 1385.1 at u_lane1/u_return.u_farrow_gate.u_icg/SE
   scan_en shift FF hold worst 198.0 at u_regfile.g_matrix[44].entry[10]$_DFF_P_/SE, through the lanes 306.7 at u_lane5/u_accum.total_power[14]$_SDFF_PP0_/SE

The lanes' worst setup fell from +1,619.8 to +1,385.1 ps, since their pins
now get scan_en at the tree's leaves, about 200 ps later than from the
trunk, and their hold rose by as much. In the flow's own reading the top's
flops went from +38.6 to +1,637.2 ps of setup at SS and from +9.0 to
+190.9 ps of hold at FF (top-final-21 on 1.0's database and on the
trial's).

Clock-tree dummy loads
----------------------

``clock_tree_synthesis`` hangs dummy loads (``clkload*``) on light leaves
and branches of the core tree, 8 on the gate tree and 56 on the register
tree, so that its own latency balance sees even loads. 61 are inverters and
three are buffers (two BUFx24, one BUFx16f) with open outputs. Built with
``-dont_use_dummy_load`` (top-cts-30), the tree itself came out the same,
but the builder's balance between its two trees then inserted three delay
buffers instead of two, and the latest leaf came 13.6 ps later:

.. code-block:: text

   1.0 (make-signoff-2): balance, as built, target 268.4 ps: registers and SRAMs 199.7 to 272.3 ps after the core mux
   top-cts-30:           balance, as built, target 282.0 ps: registers and SRAMs 210.8 to 282.0 ps after the core mux

With 345.9 ps of 350 used at 1.0, that was no option. So the dummies come
off once the tree stands, before the leaf outliers, the SRAM clocks and the
project's balance step, which measures each leaf and pads the early ones to
the latest. Removing a load can only make a leaf earlier, the balance's
target stayed at 268.4 ps (so the latest leaf lost none), and the balance
pads what became early. None of the 64 is then
needed: the trial (top-cts-34) took all 64 off, and the balance kept 223
pads where it kept 216:

.. code-block:: text

   clock tree dummy loads removed: 64
   balance, as built, target 268.4 ps: 224 leaves, registers and SRAMs 196.8 to 272.3 ps after the core mux, spread 75.5 ps
   balance, round 1, 30 pads (15.2 ps each): 224 leaves, registers and SRAMs 252.9 to 274.4 ps after the core mux, spread 21.5 ps
   balance: 223 pads

The latest register came 1.9 ps later in this estimate than at 1.0 (274.4
against 272.5 ps), from a pad kept within the balance's 2 ps overshoot.

On the routed trial, flat timing puts clk_core's registers 309.6 to 345.1
ps after the port at SS, a skew of 35.5 ps, where 1.0 had 312.5 to 345.9 ps
and 33.4 ps (checks-flat-24, checked by ``make clock-check`` as
checks-clock-18). The limits are 350 and 80 ps. The lanes' sample-clock
trunks were not touched, and each lane's mean clock arrival at its
registers and at its port registers moved by at most 0.1 ps in func_a and
func_b at every corner (checks-flat-24 against checks-flat-18).

The trial
---------

``make top-final`` ran from 1.0's placement with 1.0's lane at commit
``6472fe1``, from 20:48 to 23:43, on a machine loaded to about 30 by other
jobs. Every stage from the clock tree on was rerun. Detailed route took
1 h 54 min at 12 threads (58 min at 1.0) and needed nine passes to reach 0
violations, with no antenna violation. The chain had been the worst path
of global route at 1.0, and without it every stage read better setup:

.. code-block:: text

   stage                      1.0 (make-signoff-2)                trial (top-cts-34 .. top-eco-20)
   clock tree, before repair  -179.6 ps, TNS -44,677 ps            -142.4 ps, TNS -10,283 ps
   global route, before       -460.0 ps, TNS -291,485 ps           -51.1 ps, TNS -1,980 ps
   global route, after        -28.9 ps, TNS -1,809 ps, hold +13.4  +27.6 ps, TNS 0, hold +14.5
   routed, before the ECO     -5.3 ps, hold -1.2 ps                +9.0 ps, hold -1.7 ps

The ECO made 13 setup, 3 slew and 3 hold swaps and its hold session one
verified swap. That session's closing report read -3,451.9 ps of setup and
-498,196 ps of TNS, where a fresh session on the ECO's output with the
same constraints and parasitics reads +21.8 ps of setup, +7.4 ps of hold
and no TNS (top-eco-21). At 1.0 the scan_en step ran a setup path search
of its own between the hold swaps and that report, so the report there
came from fresh setup timing. We did not look further into the timer; the
database is not affected, and the flat timing and sign-off below read it
afresh.

The trial's clock-tree stage repaired hold to its full margin with 5,967
buffers, where 1.0's stopped at +13.8 ps of its 16 ps with 4,756, and
global route added 260 (310). On the final database the size report
counts 6,224 hold buffers against 6,294, none of them on scan_en (4 at
1.0).

Sign-off timing
---------------

``signoff run signoff/courser_tfe.toml --only timing -j 2`` ran on the
trial's database in a folder of its own (top-signoff-23). Its slack check
is open on the eight ``tool:`` rows of ``signoff/pending`` alone, each with
the miss that its row describes, and nothing else misses:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1482 s
   PASS  electrical   19 of 19 items passed, 1484 s
   PASS  corners      14 of 14 items passed, 1486 s
   OPEN  slack        55 of 63 items passed, 1487 s
           fail output_setup/func_a/SS: -0.18984 ns (at least 0), u_lane2/scan_out[0] to scan_out[8]; 296 of 338 endpoints miss, by 28.19 ns in all [open: tool: ...
           fail hold/func_b/SS: -0.22112 ns (at least 0), scan_in[23] to u_lane5/scan_in[3]; 2088 of 20458 endpoints miss, by 346.1 ns in all [open: tool: ...

(excerpt). The misses are those of 1.0 to a few picoseconds: hold -221.1
ps on the lanes' inputs (-223.1 at 1.0), output setup -189.8 ps at SS and
-39.5 ps at TT (-193.4 and -43.7). Shift meets setup and hold at every
corner (+26.5 ps of setup at SS, +10.8 ps of hold at FF), and the
electrical check, which holds the slew limit at every pin, passes.
The run's other checks (clocks, sdc, constrained, exceptions) wait on one
audit session a mode, which took 33 minutes for func_a on the loaded
machine. With func_b's and shift's still to come, the run could not end in
the time left, so we stopped it (after 60 minutes, func_b's audit just
begun), and those four checks were not judged on the trial.

Since the clocks check was not reached, we read the clock-pin slew at TT in
a session of our own, in the flow's mode with the extracted parasitics
(top-final-22). The worst is 59.3 ps at ``u_regfile.g_matrix[3].entry[12]``
behind its ICGx8DC, against 56.6 ps at the same pin on 1.0's database and
the limit of 60 ps. The ECO's clock-gate session flagged the same gate at
59.3 ps and has no faster flavour for it.

Before and after
----------------

.. list-table:: Release 1.0 (top-final-15) and the trial (top-final-20)
   :header-rows: 1

   * - figure
     - 1.0
     - trial
   * - scan_en buffers from the port
     - 398 below a hold buffer on the port net (363 BUFx16f, the trunk's
       7 BUFx12f, 28 others), port buffer BUFx2
     - 149 in the tree (128 BUFx12f, 20 BUFx8, 1 BUFx16f), port buffer
       BUFx16f
   * - buffers from the port to an SE pin
     - 4 to 44
     - 5 for every load
   * - SE arrival after the port buffer, SS (flow, top-final-21)
     - 148.6 to 2,199.7 ps, spread 2,051.1 ps
     - 470.3 to 565.3 ps, spread 94.9 ps
   * - SE arrival after the port buffer, FF
     - 77.3 to 1,577.3 ps, spread 1,500.0 ps
     - 298.9 to 400.1 ps, spread 101.2 ps
   * - scan_en setup in shift at SS, flat (checks-flat-23, -25)
     - +31.4 ps (top), +1,619.8 ps (lanes)
     - +1,385.1 ps (lanes, the worst), the top's flops more
   * - scan_en setup at SS, flow (top-final-21)
     - +38.6 ps, after 5 swaps
     - +1,637.2 ps, no swaps
   * - scan_en hold in shift at FF, flat
     - +14.5 ps (top), +201.7 ps (lanes)
     - +198.0 ps (top), +306.7 ps (lanes)
   * - scan_en hold at FF, flow
     - +9.0 ps
     - +190.9 ps
   * - clock-tree dummy loads
     - 64 (13.0 um2)
     - 0
   * - balance pads
     - 216 (25.2 um2)
     - 223 (26.0 um2)
   * - clk_core from the port at SS, flat (checks-clock-14, -18)
     - 312.5 to 345.9 ps, skew 33.4 ps
     - 309.6 to 345.1 ps, skew 35.5 ps
   * - hold buffers
     - 6,294 (631.9 um2), 4 on scan_en
     - 6,224 (626.6 um2), none on scan_en
   * - repair buffers
     - 2,863 (374.6 um2)
     - 2,482 (256.1 um2)
   * - standard cells placed, their area (size-count-2, -6)
     - 50,398, 8,098.9 um2
     - 50,032, 7,998.8 um2
   * - SLVT share of the top (layout check)
     - 9.4%
     - 8.8%
   * - flat timing, worst setup and hold (checks-flat-18, -24)
     - +11.2 ps (func_a SS), +10.4 ps (FF)
     - +11.2 ps (func_a SS), +10.8 ps (FF)

Not run or open
---------------

- Sign-off was run with ``--only timing`` alone (top-signoff-23), and four
  of its checks (clocks, sdc, constrained, exceptions) did not finish in
  time. The other groups, DRC among them, were not run on the trial. The
  trial's route reported 0 violations and the layout check passed.
- The tree's worst SE slew is 274.5 ps at SS in the flow's reading of the
  extracted database (limit 320 ps), 1.8 times its placement estimate. The
  tree was sized from that estimate with the 1.6 times seen before; larger
  leaves or one more leaf level would give more room if a later change
  loads the leaves.
- Clock-pin slew at TT is 0.7 ps under its limit at one gate
  (``u_regfile.g_matrix[3].u_gate.u_icg``, 59.3 ps), 2.7 ps worse than at
  1.0. We did not find out what moved it; the wiring around it changed with
  the new placement of the clock tree's stage.
- The hold session's closing setup report in ``top_eco_hold.tcl`` is stale
  once the scan_en step is gone (top-eco-21). That script is being changed
  by the hold-repair work, so we left the report as it is.
- The specification's size table and its notes on recoverable cells
  (``scan_en trunk 7``, 64 dummy loads, the hold buffers on scan enable) and
  the README still give 1.0's figures; they belong to the release.
- The lanes' 58 dummy loads each were not looked at; the lane is built by
  its own flow.
- Flat timing and the clock check were run by make with ``FLAT_INPUTS``
  emptied on the command line, so that make would not look at the lane's
  stages; the scan_en split of checks-flat-23 and -25 comes from our own
  sessions, which source ``scripts/flat_timing.tcl`` and then search the
  paths from ``scan_en``.
