Eighth pass: the M7 reserve build signed off, and the core tree balanced
=======================================================================

This pass took the top built on the M7 reserve of commit ``b9a1b90``
(top-final-11) through the own checks and a full sign-off run, ran
``make signoff`` from a clean clone, and closed clk_core's skew with a
balance step after the core clock tree (commit ``5fe27d8``, top-final-12),
then raised the hold ECO's target for flat timing's port paths (commit
``73fc4ee``, top-final-13).
The runs are top-signoff-16 to top-signoff-17 and the rows around them in
``runs/runs.csv``.

The top on the M7 reserve of b9a1b90
------------------------------------

top-final-11 (flow of ``b9a1b90``, whose code equals that of ``f3d12f0``):

.. code-block:: text

   signoff run -j 6 --record (top-signoff-16)
   OPEN  slack        55 of 63 items passed; every miss on a tool: row
   PASS  ir           drop/VDD 1.746 %, drop/VSS 1.7937 % (at most 2.5)
   PASS  clocks       clock-pin slew 56.3 ps at TT, port skew 36.7 ps
   PASS  drc          152 of the die's 759 windows
   PASS  mutants      29 of 30, control 20 of 20 (survivor 7)
   SIGNOFF OPEN courser_tfe (not signed off): 28 passed; open: slack

   make clock-check (checks-clock-11)
   clk_core at SS, from the port to the top's registers and SRAMs, in ps
   mode      sinks     min    mean     max   skew
   func_a     8882   260.0   297.2   344.4   84.4
   FAIL clk_core func_a skew 84.4 ps, limit 80 ps

Flat timing (checks-flat-13: +11.2 ps setup and +5.8 ps hold), layout
(checks-layout-12: 28 reserve stripes clear, M7 10.5% used), the gate V1
report, scan shift and the hand-off all passed on it. The ``tool:`` rows,
tried again at ``signoff`` 1.6d, gave the same figures to within 0.4 ps.

make signoff from a clean clone
-------------------------------

``make signoff`` on a clean clone of ``f3d12f0`` (before the balance step):
the lane's build took 40 minutes and gave a 6_final.odb and 6_final.v equal
byte for byte to those of lane-signoff-7; its sign-off, run beside the top's
build, gave SIGNOFF PASS with the record compared (lane-signoff-8). The
top's build gave a netlist and DEF equal to those of top-final-11. The
run took 4 h 45 min and ended in MAKE SIGNOFF FAIL on two steps, the top's
sign-off (SIGNOFF OPEN on the ``tool:`` rows, with the record compared) and
clock-check (clk_core skew 84.4 ps, which the balance step below then
closed); the other twelve steps passed (make-signoff-1).

Where clk_core's skew came from
-------------------------------

The clock-tree stage's own estimate showed the routed spread already
(trial top-cts-20): 199.7 to 272.3 ps after the core mux's OR at SS. The
leaves of the free registers came 200 to 225 ps after the OR, since the
tree builder balances the clock gates' CLK pins against the free registers
and the registers behind a gate come one gate later; and the register
file's matrix gates, twelve leaf buffers in one 10 x 8 um cluster under a
fourth-level buffer 50 um away, came last (leaf inputs about 30 ps after
that buffer's output, registers up to 272 ps).

Trials, each from the saved database before the step:

.. list-table::
   :header-rows: 1

   * - step
     - spread after the mux (estimate)
     - latest register
   * - as built
     - 72.6 ps
     - 272.3 ps
   * - relay buffers at far clusters of late buffers
     - 90.4 ps
     - 279.6 ps
   * - fixed pad counts per branch (whole pads), four rounds
     - 29.3 ps
     - 285.3 ps
   * - pads one at a time, each kept only where the updated timing of its
       branch improves and no leaf passes the latest one (the flow's step)
     - 21.6 ps
     - 272.5 ps

Fixed counts overshot because a pad lightens its parent net, so that the
siblings come earlier and a pad's delay differs by level; the kept step
reads the timing again after each pad (the estimate is updated at once) and
takes a pad back with ``remove_buffers`` where it does not help. It put 216
BUFx4f pads in front of the early branches and leaves. The stage's hold
repair then took 4,756 hold buffers (3,863 before), since the free
registers capture later; setup after the stage's repair -4.2 ps (-6.9).

The balanced top
----------------

top-grt-15: no overflow, -28.9 ps setup after repair on the shift path from
the scan_en port through its buffer chain (counted from the mean clock
arrival, which the pads moved), +13.4 ps hold. top-route-14: 24,994
violations after the first pass, 0 after the eighth, 67 minutes at 12
threads beside another route. The routed ECO read -5.3 ps setup and -1.2 ps
hold before it and +11.2 ps and +6.4 ps after 12 setup, 1 slew and 3 hold
swaps (top-final-12).

.. code-block:: text

   make clock-check (checks-clock-12)
   clk_core at SS, from the port to the top's registers and SRAMs, in ps
   mode      sinks     min    mean     max   skew
   func_a     8882   312.5   326.9   345.9   33.4
   func_b     8882   312.5   326.9   345.9   33.4
   lanes: 236.9 to 281.2 ps from the pin, skew 41.6 ps, modes within 3.9 ps

Flat timing on top-final-12 (checks-flat-14) failed on one endpoint: hold
-0.9 ps in shift at FF on the path from the scan_en port to
``u_estimator.u_cordic.g_step[15].next_z[16]/SE``. The flow's sessions read
that path at 6.4 ps: there the lanes are macros, and the mean clock arrival
from which the port's budget counts is 240.1 ps; in flat timing it takes in
the lanes' registers and is 232.7 ps. The hold ECO's target went from 5 to
10 ps (``73fc4ee``); its session then kept one of eight swaps tried
(``hold7846``, BUFx3 SLVT to LVT, on the scan_en trunk: 6.4 to 8.5 ps), and
the stage was rerun from the routed database (top-final-13):

.. code-block:: text

   make flat-timing (checks-flat-15)
   mode     corner    setup WNS    setup TNS     hold WNS     hold TNS
   func_a   SS          11.2 ps       0.0 ps      39.8 ps       0.0 ps
   func_b   SS          14.9 ps       0.0 ps      39.8 ps       0.0 ps
   shift    SS           2.7 ps       0.0 ps      39.8 ps       0.0 ps
   func_a   FF         202.5 ps       0.0 ps      10.4 ps       0.0 ps
   func_b   FF         202.5 ps       0.0 ps      10.4 ps       0.0 ps
   shift    FF         376.6 ps       0.0 ps       0.0 ps       0.0 ps
   flat timing: all targets met

Both thin figures are port paths in shift: the scan_en trunk's setup at SS,
which the LVT swap slowed, and an input's hold at u_packet.accepting at FF.
Hold at SS rose from +8.1 to +39.8 ps and at FF from +5.8 to +10.4 ps in
the functional modes, since the free registers no longer capture early.
The clock check (checks-clock-13), layout (checks-layout-14), gate V1
report (checks-gate-v1-5) and scan shift of all 40 chains
(top-scan-shift-13) pass on top-final-13.

``signoff run -j 6 --record`` on top-final-13, in the scratch worktree of its
build (top-signoff-17, 85 minutes):

.. code-block:: text

   OPEN  slack        55 of 63 items passed; every miss on a tool: row
           hold up to -0.22309 ns on the lanes' sample and scan inputs, scan_out output setup -0.19341 ns SS, -0.043713 ns TT
   PASS  clocks       clock-pin slew 56.564 ps at TT; port skew 6.5 to 14.3 ps
   PASS  drc          152 of the die's 759 windows
   PASS  lvs, routing, electrical, sdc, constrained, exceptions, crossings, equiv, gatesim
   PASS  mutants      29 of 30, control 20 of 20 (survivor 7)
   PASS  power        77.1 mW; PASS ir 1.6999 % VDD, 1.3707 % VSS
   FAIL  levels       tfe_lane: no run of its own has judged this GDS
   SIGNOFF FAIL courser_tfe (not signed off): 27 passed; failed: levels; open: slack

The worktree held no ``build/signoff/tfe_lane``, so levels found no run of
the lane's own, and power and IR took the lanes at their Liberty alone
(the repository's build counts each lane with the 14.56 mW of its run:
193.5 mW in top-signoff-16). The record that run wrote is not kept. Levels,
power and IR, judged again in the repository's build (top-signoff-17b,
``--only levels,power,ir``): levels pass, power 193.6 mW, IR 1.746% VDD and
1.7937% VSS at u_lane7. Every check of the command therefore passes on
top-final-13 but slack, which is open on the ``tool:`` rows alone.

Open after this pass
--------------------

- The ``tool:`` rows of the lanes' port budgets; flat timing passes those
  paths (checks-flat-15).
- The thin margins of flat timing's port paths in shift (above).
- DRC on every window, and the top's own cell count against the plan.
