Lane area and leakage recovery
==============================

Release 1.0's lane (lane-build-12, lane-signoff-10, size-count-2) carried
2,116 hold buffers, 58 clock-tree dummy loads and 27.5% SLVT cells. This
pass went after each of them at its cause and rebuilt the lane
(lane-build-14), keeping the outline, the pins and the insertion that the
top was balanced to. The top stayed at release 1.0: flat timing reads the
new lane's netlist and parasitics in eight copies inside 1.0's routed top.
The runs are checks-flat-28 to lane-signoff-12 in ``runs/runs.csv``.

Where the hold buffers sat
--------------------------

The size report sorts a hold buffer by the pin that drives its chain, so a
chain behind the lane's input buffer on a sample path counts as "functional,
from logic". Traced back through the input buffer to the port, 1.0's
buffers sit here:

.. list-table::
   :header-rows: 1

   * - path
     - size report's group
     - traced to the port
   * - sample inputs
     - 819 from an input port, most of the 657 from logic
     - 1,464
   * - scan hops, QN to SI
     - 603
     - 603
   * - scan paths from a buffer or logic to SI
     - 28
     - 28
   * - between registers and to other ports
     - 8 from a flop, the rest of the 657 from logic
     - 20
   * - scan enable
     - 1
     - 1

The samples hold 69% of the buffers, 5.7 on each input on average, and the
paths between registers hardly any.

Sample inputs
-------------

A sample passes the top's port buffer and its wire before the lane pin, but
the lane counted its minimum input delay from 0. We measured that path on
1.0's routed top (``scripts/sample_path_delay.tcl``, the top's database and
parasitics with each lane read as its timing view, one session per mode at
FF, run checks-flat-28). Each sample port is counted from the ideal edge
there, so the arrival at the lane pin is the path's own delay with the SDC's
driver and early derate:

.. code-block:: text

   smallest 11.47 ps at lane2_smp_data[149] over 2056 ports    (func_a, func_b and shift alike)
      0.58    0.58 v lane2_smp_data[149] (in)
     11.01   11.59 v input5359/Y (BUFx2_ASAP7_75t_L)
      0.23   11.81 v u_lane2/smp_data[149] (tfe_lane)

The lane now counts its samples from 11 ps in func_a, func_b and shift
(``constraints/tfe_lane.sdc`` and the ``smp_*`` entries of
``signoff/tfe_lane.toml``), and the specification gives the figure as a
budget between the levels (Port budgets).

The credit buys no buffers back. Flat timing asks +10 ps of hold on every
sample and counts it from the register nearest the mean over all eight
lanes, whose early arrival lies in another lane, against the capture flop's
late arrival. The trimmed lane of lane-build-13 (below) showed what that
costs:

.. code-block:: text

   lane alone, func_a FF, from 0    u_round.beat[14]            12.3 ps
   flat timing, func_a FF           lane2_smp_data[14]           1.5 ps
       209.65   reference u_lane4/u_products.power_term[102]/CLK (early)
       258.80   capture   u_lane2/u_round.beat[14]/CLK (late)

The top's 11 ps are more than eaten by the wider clock spread, so the flow
repairs the samples from 0 and keeps every buffer that the repair gives
them. The beat registers' clock lies up to 36 ps after the lane's own
reference at FF (``u_round.beat[100]``: 199.7 against 163.4 ps at the tree
stage of lane-cts-5). With the hold time, the uncertainty and the margin, a
sample then needs about 50 ps of BUFx2 beyond its input buffer, which is
where the 1,403 sample buffers of 1.1 come from.

Hold margin
-----------

The flow repaired hold to 16 ps beyond the 10 ps uncertainty at the tree
stage and at global route. We timed 1.0's routed netlist at FF in the flow's
mode under the placement estimate, the global-route estimate and the
extracted parasitics (``scripts/hold_spread.tcl``), and the same endpoints in
flat timing in func_a and shift (``scripts/hold_spread_flat.tcl``), all in
run checks-flat-29. Near the margin (estimate from 10 to 22 ps) extraction
read at most this much below the estimates:

.. list-table::
   :header-rows: 1

   * - endpoints
     - near the margin
     - extracted less placement estimate
     - extracted less global-route estimate
     - flat less lane alone
   * - scan hops (SI)
     - 429 and 453
     - -3.5 ps
     - -3.9 ps
     - 0.0 ps
   * - between registers
     - 12 and 13
     - -1.5 ps
     - -2.6 ps
     - 0.0 ps
   * - samples
     - 1 and 35
     - -2.2 ps
     - +2.6 ps
     - +0.04 ps

Further from the margin single endpoints spread to -10 ps, but those keep
the slack for it. Flat timing read every lane endpoint exactly as the lane
alone did, so the 4 to 6 ps that other blocks lost in flat timing did not
show here. We kept that allowance anyway and set the margin to 4 ps for the
spread and 6 ps for flat timing, 10 ps at both stages. At the tree stage
alone that took the scan hops from 568 to 234 buffers (lane-cts-5, on 1.0's
placement), and the routed lane has 276 against 603.

Hold buffers past the margin
----------------------------

repair_timing puts a hold buffer on every driver of a failing path in one
pass, so a path through a buffer gains two at a time. On 1.0 the samples
kept a median of 20 ps and up to 56 ps beyond the margin after extraction.
A stage after the tree (``flow/scripts/lane_hold.tcl``, ``4_2_hold``) takes
out each hold buffer whose paths keep the margin without it and puts back
any whose loads then fall short. It took four tries:

- judged in the repair's session before legalization, no buffer could go
  (lane-cts-6);
- judged there after legalization, a first pass took 357 out and a second
  none, while a fresh session on the same tree took 195 more (lane-cts-7);
- judged at global route as well, 390 more came out and the stage then read
  -10.1 ps of hold on the samples and -20.0 ps of setup, because the
  removals were judged on routes that they left stale (lane-route-12,
  stopped);
- in a session of its own after the tree it took out 540 of 1,659
  (lane-build-13), and flat timing then read the samples at +1.5, +1.1 and
  +0.2 ps of hold at FF (checks-flat-31), as shown above.

The stage now leaves the sample chains alone, and on lane-build-14 it found
only 15 buffers to take out of the other 254. Without the samples there is
little left past the margin.

Clock-tree dummy loads
----------------------

The tree builder put 58 dummy loads on light leaves. The tree stage now
removes them right after the tree. At the tree stage the latest register
arrival moved from 318.78 to 318.13 ps and no other figure of the latency
report by more than 2.2 ps (lane-cts-5). The routed figures are under
Results.

Leakage and setup ECO
---------------------

A new stage between detailed route and fill (``flow/scripts/lane_eco.tcl``,
``5_3_eco``) reads the routed database with parasitics extracted in a
session of their own, since extraction drops the router's patches from the
database that it runs on. It times the flow's mode at SS, TT and FF and
swaps flavours with ``replace_cell``, which keeps footprint and pins, so no
cell moves and no wire changes. Clock gates, latches, the clock mux and
every cell that drives a clock net keep their flavour.

1. Setup swaps. On the first trial the lane read -2.4 ps of setup at SS on a
   product path that no swap had touched (lane-route-11, alone and in flat
   timing alike), so routing alone had taken it under. Cells on paths under
   10 ps go one flavour faster where the fast corner's hold at their
   outputs keeps 13 ps. That took lane-route-11 to +12.5 ps (lane-eco-2).
2. Leakage swaps. An SLVT data cell goes to LVT where every path through it
   keeps 20 ps of setup. The swaps go in rounds from 200 ps of slack down to
   20, with one timing update a round, and a round's cells that leave less
   than 20 ps go back. Checked one by one, the swaps had not finished after
   ten minutes and were stopped.
3. Hold swaps. Paths under 8 ps of hold at FF, 22 ps on the samples counted
   from 0, get their cells one flavour slower where 10 ps of setup stays.

On 1.0's routed lane the leakage swaps alone took SLVT from 27.5% to 10.0%
and leakage at TT from 65.8 to 33.3 uW, with the flow's worst setup and hold
unchanged (lane-eco-1). On lane-build-14:

.. code-block:: text

   before the ECO: SLVT 6001 of 21449 cells (28.0%), leakage at TT 64.9 uW
     fast: setup 55.9 ps, hold 4.9 ps
   setup swaps: 75
   threshold 100 ps: 1910 swapped, 0 undone
   threshold 60 ps: 1551 swapped, 777 undone
   leakage swaps: 3972
   hold swaps: 6
   after the ECO: SLVT 2104 of 21449 cells (9.8%), leakage at TT 32.8 uW
     fast: setup 57.0 ps, hold 8.2 ps

Results
-------

The new lane was built from synthesis to views at 58a333e, in two makes:
``make lane-route`` of lane-route-11 up to placement, whose inputs had not
changed since, and ``make lane-final lane-views`` from the tree stage on
(lane-build-14, 45 min). Flat timing read its netlist and parasitics in
1.0's top, nine sessions, one mode and corner each (checks-flat-32), and
``scripts/flat_check.tcl clock`` read the SS and FF sessions
(checks-clock-22). The outline and the 414 pins of the abstract LEF equal
1.0's, by a comparison of the macro's header and every pin block; only the
obstructions differ.

.. list-table::
   :header-rows: 1

   * - tfe_lane
     - 1.0 (lane-build-12)
     - 1.1 (lane-build-14)
   * - logic, flops, clock gates, tie cells
     - 18,410
     - 18,410
   * - hold buffers
     - 2,116
     - 1,699
   * - of which on sample inputs
     - 1,464
     - 1,403
   * - of which on scan hops and scan paths
     - 631
     - 286
   * - of which between registers and on scan enable
     - 21
     - 10
   * - clock-tree dummy loads
     - 58
     - 0
   * - clock-tree, port and repair buffers
     - 88, 407, 837
     - 88, 407, 845
   * - routed cells
     - 21,916
     - 21,449
   * - cell area
     - 2,714.9 um2
     - 2,676.0 um2
   * - SLVT share
     - 27.5%
     - 9.8%
   * - leakage at TT
     - 65.8 uW
     - 32.8 uW
   * - sign-off, worst setup (SS) and hold (FF)
     - +9.0 ps, +13.9 ps
     - +16.1 ps, +8.8 ps
   * - flat timing, worst setup and hold
     - +11.2 ps, +10.4 ps
     - +14.9 ps, +8.8 ps
   * - flat timing, worst sample hold
     - +21.9 ps
     - +15.0 ps
   * - lane clock at SS from the pin, func_a (min, mean, max, skew)
     - 236.9, 260.4, 278.5, 41.6 ps
     - 235.8, 259.5, 277.9, 42.1 ps
   * - lane clock at SS from the pin, func_b
     - 239.6, 263.1, 281.2, 41.6 ps
     - 238.3, 262.1, 280.5, 42.2 ps
   * - modes' difference at SS, worst lane
     - 3.9 ps
     - 3.8 ps

The figures of 1.0 come from lane-signoff-10, size-count-2, checks-flat-18,
checks-clock-14 and, for leakage, the ECO's own report on 1.0's routed lane
(lane-eco-1). Those of 1.1 come from lane-signoff-12, size-count-9,
checks-layout-20, checks-flat-32 and checks-clock-22, and the hold groups
from a trace of the routed database through the input buffers. The clock
rows are lane 0's, and the other lanes are within 0.2 ps of it. Flat
timing's worst setup is now the top's own path to
``u_regfile.read_data[12]``, as at 1.0 in func_b; the worst lane path has
+16.1 ps (``u_products.cross_term[206]``, func_a SS), against 1.0's +11.2.
Its worst hold, +8.8 ps at FF in every mode, is a scan hop inside a lane
(``u_products.power_term[114]/SI``).

Sign-off of lane-build-14 (lane-signoff-11, every check, ``-j 4``, 45 min)
passed 27 checks and failed the record alone, on the two figures that the
recovery moved by more than 2%:

.. code-block:: text

   FAIL  record       15 of 17 items passed
           fail power_mw: 13.809, recorded as 14.56 (within 0.291)
           fail wire_length_um: 1.0358e+05, recorded as 1.0795e+05 (within 2.16e+03)
   figures: ... cell_area_um2=2676 wire_length_um=1.0358e+05 power_mw=13.809 period_ns=0.889
            setup_slack_ns=0.016105 hold_slack_ns=0.008754 ...

The lane draws 13.81 mW against 14.56 in its own power check. We ran
sign-off again with ``--record`` (lane-signoff-12, ``-j 8``, 25 min), which
wrote the new figures to ``runs/signoff.csv``: SIGNOFF PASS, 27 checks
passed. The top's power and levels checks read the lane's recorded figures,
so the top's own record moves with this one.

Each lane's mean clock arrival at its 290 port registers, from flat timing,
against 1.0's:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - 1.0, lanes 0 to 7
     - 1.1, lanes 0 to 7
     - difference
   * - func_a
     - SS
     - 367.4 to 370.4 ps
     - 365.9 to 368.9 ps
     - -1.5 to -1.4 ps
   * - func_a
     - TT
     - 282.1 to 284.9 ps
     - 281.0 to 283.9 ps
     - -1.1 to -1.0 ps
   * - func_a
     - FF
     - 234.8 to 237.6 ps
     - 233.8 to 236.6 ps
     - -1.0 ps
   * - func_b
     - SS
     - 370.6 to 373.9 ps
     - 369.1 to 372.4 ps
     - -1.6 to -1.5 ps
   * - func_b
     - TT
     - 284.5 to 287.4 ps
     - 283.3 to 286.3 ps
     - -1.2 to -1.1 ps
   * - func_b
     - FF
     - 236.8 to 239.6 ps
     - 235.7 to 238.6 ps
     - -1.1 to -1.0 ps

The largest move is 1.6 ps against the 5 ps allowed. Flat timing prints no
such table for shift. The first trial, with the same tree and other
routing, moved 2.3 to 2.7 ps (checks-flat-30).
Every flat session met its targets: setup at least +14.9 ps, hold at least
+8.8 ps, and every one of the 2,056 sample inputs at least +15.0 ps of hold
(shift FF), +16.1 in func_a and func_b at FF, +33.1 at TT and +66.8 at SS.


What failed or went unchecked
-----------------------------

- The samples keep 1,403 hold buffers. The 11 ps credit is in the lane's
  constraints and sign-off, but flat timing counts the samples from a
  register in another lane and needs them as the repair leaves them. Taking
  those buffers back needs a reference for the lane ports that stays inside
  the lane, or delay cells in place of BUFx2 chains (the top's tree stage
  frees the kit's HB cells for its hold repair, at about the same area).
  Either changes how both levels count their budgets and was not tried.
- The hold stage now finds only 15 buffers past the margin outside the
  samples. It stays, since it costs a minute and catches what the repair
  overshoots.
- Flat timing and the clock check were run as sessions and
  ``scripts/flat_check.tcl`` directly, in 1.0's top, so their self-tests
  (``make flat-timing``, ``make clock-check``) did not run, and the top was
  not rebuilt with the new lane's views. The hand-off was not run. The lane
  insertion was compared with 1.0's flat results by hand, not by the check
  that another job writes.
- The log of the first shift FF session was lost, so its count of SPEF
  names missing from the netlist was not read. A second shift FF session
  gave the same result file, apart from its run time, with none missing.
- lane-build-14 was built and signed off with a comment in
  ``constraints/tfe_lane.sdc`` that still gave the measurement of 1.0 (0 to
  4 ps) for why the flow repairs the samples from 0. The next commit changes
  only that comment, so the stamps rebuild the lane from synthesis once.
- Leakage comes from the ECO session's own report at TT with the flow's
  extraction. Sign-off's power check gives the lane's total, 13.81 mW.
- The flow's own mode still reads -5.5 ps at SS on the 130 ps bound that it
  sets on the result ports for the top's view (``res_tone_im[8]``; -7.6 ps
  on 1.0's lane). Sign-off's 444 ps bound passes, and the top's reading of
  that arc through the new views was not checked.
- The sign-off of lane-build-13 was stopped after 13 groups had passed,
  since flat timing had already failed it.
