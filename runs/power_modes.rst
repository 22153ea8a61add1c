Power in func_a, func_b and shift on release 1.0
================================================

Release 1.0 knew its power in func_a alone: 193.6 mW at TT for the top, with
each lane at the 14.56 mW of its own run (top-signoff-18, lane-signoff-10).
We measured func_b and shift on the same routed databases, with nothing in
the design changed, so that every later change has a figure to compare
against. The lane database is the one of lane-build-12 and the top the one
of top-final-15. ``make power-modes`` runs everything from those databases
into ``build/power/`` (run power-modes-1, 37 min on a machine loaded to
about 25 on 15 cores).

How each figure is made
-----------------------

func_a and func_b come from the sign-off command's own power check, run
with ``--only power,ir`` and a folder of its own for each level and mode.
func_a uses the project's configurations as they are, with the bench's
``workload_a`` over its whole run. For func_b there are two small
configurations that include the main ones and set only the ``[power]``
table: ``signoff/tfe_lane_func_b.toml`` and
``signoff/courser_tfe_func_b.toml``. ``signoff validate`` reads all four,
and the main configurations judge exactly as before.

The func_b window must lie after the switch to clk_b and before the switch
back. ``workload_b`` prints no window figure, so we ran it once with
``+verbose`` and read the block times of lane 0::

   91.263 ns: lane 0 step 0 clear from 80.863 ns
   2444.467 ns: lane 0 step 7 block done at 2445.133 ns, status 0, angle 25a7
   6539.443 ns: lane 0 step 19 block done at 6540.109 ns, status 0, angle c08a
   clk_b: 256.0 lane cycles per block, worst update latency 119.970 ns
   workload_b: 12 blocks per lane in the sustained window
   7573.263 ns: lane 0 step 23 clear from 7563.263 ns

The switch's clear starts at 80.863 ns, and the switch back at
7,563.263 ns. We set the window
to the bench's own sustained window, from the end of lane 0's sixth block
in traffic to the end of its eighteenth, 2,445.133 to 6,540.109 ns. That is
12 blocks of 256 clk_b cycles (4,095 ns, exactly 12 x 341.25 ns) in which
every lane is valid every cycle. The command confirms the window in its
note ("activity is counted from 2445.13 to 6540.11 ns of the run's
9741.26"). The top's run uses the same window of the same bench run.

At the top each lane counts at a lane run's power. The top's func_b figure
must use the lane's func_b run, and getting the command to do that took
three tries:

- A second ``[[macro]]`` entry for ``tfe_lane`` with ``report`` pointing at
  the lane's func_b run validated, but the command kept the lanes at the
  14.56 mW of the func_a sign-off run and gave 192.5 mW (top-power-2).
- ``report = "$lane_run/report.json"`` in the main configuration, with the
  variable set by ``-D``, reached the command, but it then counted the lanes
  "at what Liberty and power.macro_mw state" (top-power-3, stopped). We
  take it that the command accepts a lane's run for a hardened block only
  from a whole run on the same GDS: the power-only run's verdict is PARTIAL
  and its inputs name no GDS. We put the main configuration back as it
  was.
- ``make power-modes`` now writes a wrapper,
  ``build/power/courser_tfe_func_b.toml``, that includes the func_b
  configuration and sets ``power.macro_mw.tfe_lane`` to the lane's func_b
  figure, read from that run's ``report.json``. This gave 157.5 mW
  (top-power-4, repeated in top-power-7). The check below fails if the top's
  groups do not add up with the lanes at the lane run's figure.

The command can't measure shift, because no bench run shifts. Our own
script (``scripts/power_shift.py``) reuses the scan shift check's netlist
writing, cell models and Icarus harness. It simulates the routed top
netlist with the routed lane netlist in all eight lanes, with
``test_mode`` and ``scan_en`` high, the resets released and random data on
all 40 chains at scan_clk (5 ns). The sample and core clocks are held low,
as a tester would leave them; ``test_mode`` shuts their gates in any case.
After 1,106 cycles every flop of the longest chain (1,102) holds random
data, and the next 100 cycles (500 ns) are dumped. All 18,952 scan flops
toggle in that window, 0.502 times a cycle on average. A net's value counts
once time has moved on, as in the command's activity, so zero-delay steps
make no transition and glitch power is left out in all three modes.

``scripts/power_shift.tcl`` then computes power with OpenSTA at TT, with
the same LVT, RVT and SLVT NLDM libraries and the SRAM's view as the
command's power session. It reads the top's and the lane's netlists, the
top's ``6_final.spef`` and the lane's ``6_final.spef`` with ``-path`` for
each lane. Both files equal the command's own extraction (``TT.spef`` of
its runs) apart from the date line. All 763,945 leaf pins are annotated.
The SRAMs take the 5 mW each of ``power.macro_mw``, as the command counts
them in every mode.

The groups come from each run's instance table. Clock network means the
cells that drive a clock in the mode (buffers, gates and muxes of the
trees and trunks), as the command's ``clocks.log`` lists them; its
``clock_power_mw`` equals that group's sum. Flops count with the logic.

Results
-------

Power at TT in mW, dynamic (internal and switching) and leakage apart. The
lane figure is one lane; in shift it is the mean of the eight, which range
from 2.855 to 2.991 mW.

.. list-table::
   :header-rows: 1

   * - mode
     - level
     - group
     - dynamic
     - leakage
     - total
     - made by
     - run
   * - func_a
     - lane
     - logic / clock network
     - 12.949 / 1.545
     - 0.066 / 0.001
     - 14.560
     - command
     - lane-power-3
   * - func_a
     - top
     - lanes / top logic / clock network / SRAMs
     - 115.948 / 4.778 / 9.623 / 61.529
     - 0.534 / 0.081 / 0.080 / 1.031
     - 193.604
     - command
     - top-power-6
   * - func_b
     - lane
     - logic / clock network
     - 9.085 / 1.035
     - 0.066 / 0.001
     - 10.187
     - command
     - lane-power-4
   * - func_b
     - top
     - lanes / top logic / clock network / SRAMs
     - 80.962 / 3.760 / 9.538 / 61.527
     - 0.533 / 0.083 / 0.080 / 1.031
     - 157.514
     - command
     - top-power-7
   * - shift
     - lane
     - logic / clock network
     - 2.488 / 0.350
     - 0.065 / 0.001
     - 2.903
     - own script
     - top-power-8
   * - shift
     - top
     - lanes / top logic / clock network / SRAMs
     - 22.700 / 7.909 / 3.114 / 44.326
     - 0.528 / 0.072 / 0.073 / 1.031
     - 79.753
     - own script
     - top-power-8

Of the SRAMs' 62.6 mW in func_a, 40.0 mW are the 5 mW each of the
limits and 22.6 mW the kit's abstract Liberty. In shift the Liberty part
is 5.4 mW. The top's clock network barely moves between func_a and func_b,
because the bench runs both sample clocks in both modes and their trunks
end at the lanes' gates. Of its 9.7 mW, 7.4 mW are cells named for
clk_core's tree.

Static drop at TT in % of 0.70 V per rail. Our own script
(``scripts/power_ir.tcl``) loads every instance with its power from the
table of that mode and feeds the top at the 132 points per net of
``signoff/courser_tfe.bumps.toml`` and the lane along its M6 pin shapes.
The lanes count at their run's figure at the top, in shift at each lane's
own shift power.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - VDD
     - VSS
     - load
     - made by
     - run
   * - lane
     - func_a
     - 0.372
     - 0.368
     - 14.56 mW
     - own script
     - lane-ir-2
   * - lane
     - shift (u_lane3, the highest)
     - 0.061
     - 0.061
     - 2.99 mW
     - own script
     - lane-ir-3
   * - top
     - func_a
     - 1.720
     - 1.780
     - 193.6 mW
     - own script
     - top-ir-3
   * - top
     - shift
     - 0.773
     - 0.826
     - 79.8 mW
     - own script
     - top-ir-4
   * - lane
     - func_b
     - 0.250
     - 0.244
     - 10.19 mW
     - command
     - lane-power-4
   * - top
     - func_b
     - 1.706
     - 1.368
     - 157.5 mW
     - command
     - top-power-7

On func_a our script reads 0.372% and 0.368% in the lane against the
command's 0.371% and 0.362%, and 1.720% and 1.780% at the top against
1.746% and 1.794%, so it reads up to 1.5% of its figure lower at the top.
The sources differ slightly: we feed a 1.6 um square centred on each bump
point, the command a box beside it. Shift draws less than half of func_a's
power, because every flop toggles but at 200 MHz, so its drop stays well
inside the 0.5% and 2.5% shares; the shift figures scaled by the func_a
ratio would read 0.78% and 0.83% at the top. In func_b the top's worst VDD
point moves from ``u_lane7`` to the core clock tree in the north band.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - top power, func_a
     - 193.6 mW (top-signoff-18)
     - 193.604 mW (top-power-6)
   * - lane power, func_a
     - 14.56 mW (lane-signoff-10)
     - 14.560 mW (lane-power-3)
   * - top IR, func_a, VDD / VSS
     - 1.746% / 1.794%
     - 1.746% / 1.7937%
   * - lane IR, func_a, VDD / VSS
     - 0.37% / 0.36%
     - 0.37071% / 0.36243%
   * - power, func_b, top / lane
     - not measured
     - 157.514 / 10.187 mW
   * - power, shift, top / lane
     - not measured
     - 79.753 / 2.903 mW

The func_a figures repeat release 1.0's to the last digit. The func_b
window is the sustained traffic alone, while func_a averages the whole
``workload_a`` run, power-up and final checks included, so the two are not
exactly like for like.

What failed and what was not checked
------------------------------------

- The first two func_b runs at the top counted the lanes at the wrong
  figure (above).
- Our first IR session read the TT Liberty before the analysis and gave
  16.8% in the lane on func_a (17.5% with our own sources), at the same
  14.56 mW. Without Liberty it reads 0.372%, and the script reads none.
- The first shift power session stopped on an unconnected pin, and the
  second counted the held sample-clock trunks at their clocks' rate,
  because a defined clock overrides the activity on its network. The script
  now lists the clock cells and then deletes the clocks before it reads the
  activity (39.75 mW of cells against 40.07 before).
- Glitch power is left out in every mode, and the SRAM figures rest on the
  kit's abstract model and the 5 mW of the limits, so power and IR are
  estimates.
- Shift rests on one seed and 100 cycles. The sample and core clocks are
  held; a tester that lets them run adds their trunks' power, which we did
  not measure.
- ``make power-modes`` is not part of ``make signoff``, because it takes
  about 37 minutes against the 20 that would fit beside the own checks;
  the lane's func_b run alone takes 20. It is not in CI either.
