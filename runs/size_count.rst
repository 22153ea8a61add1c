Cell count of both levels by unit and by kind
=============================================

The specification's size table still gave the estimates made before the
first synthesis (16,000 cells of the top's own, 20,000 per lane), while the
top synthesizes to 40,314 cells and routes to 50,398. We wrote
``scripts/size_report.py`` to count where the cells are, and ran it on the
routed top of run top-final-13 and the lane of run lane-signoff-7 (run
size-count-1)::

    make size-report

The target first runs the report's self-test, which must refuse three bad
inputs in ``tests/cases/`` (a register of an unknown unit, a netlist line it
cannot parse and a routed instance of no known kind), and then writes
``build/checks/size/size.txt``. It reads ``build/courser_tfe/1_synth.v``,
``build/tfe_lane/synth.v`` and both ``6_final.odb`` files, whose stamps
hold the hashes of those netlists. It took 31 s.

How the cells are counted
-------------------------

Both synthesized netlists are flat. Registers and clock gates keep their
hierarchical names (``u_estimator.u_fit.rows[5][36]$_DFF_P_``), but every
other cell is a bare number (``_38540_``), so a unit cannot be read from a
name prefix. We did not run a second, hierarchical synthesis for counting,
because its figures would not add up to the netlist that was built. Each
unnamed logic cell is counted with the unit of its nearest loads towards a
register, a named cell, an SRAM or lane pin or an output port, counted in
logic levels, and with the majority where those loads belong to several
units (the first in table order on an even split). The rule decided 187 of
the top's 31,270 unnamed cells, 101 of them on an even split, and 8 of the
lane's 18,317. Every cell and every load must fall to a unit, or the report
fails.

The routed cells are sorted by kind from the names that the flow's stages
give them (``hold``, ``clkpad``, ``clkbuf_``, ``input``, ``place`` and the
rest) and by master, and any instance that no rule takes fails the report.
The placed cells' areas add up to 8,098.9 um2 at the top and 2,714.9 um2 in
the lane, against the 8,098.8 and 2,714.8 um2 of sign-off's records
(top-signoff-17, lane-signoff-7).

Results
-------

.. list-table:: Top, by unit
   :header-rows: 1

   * - unit
     - synthesized logic
     - flops
     - clock gates
     - synthesized
     - routed
   * - CORDIC
     - 7,374
     - 1,277
     - 19
     - 8,670
     - 8,442
   * - unwrap
     - 3,172
     - 714
     - 11
     - 3,897
     - 3,664
   * - window sums
     - 3,807
     - 1,116
     - 13
     - 4,936
     - 4,675
   * - fit engine
     - 4,714
     - 729
     - 8
     - 5,451
     - 5,041
   * - word builder
     - 238
     - 76
     - 2
     - 316
     - 316
   * - history control
     - 2,361
     - 974
     - 14
     - 3,349
     - 3,185
   * - event intake
     - 409
     - 76
     - 1
     - 486
     - 434
   * - receivers
     - 103
     - 544
     - 8
     - 655
     - 669
   * - mailboxes
     - 983
     - 544
     - 16
     - 1,543
     - 1,492
   * - arbiter
     - 76
     - 15
     - 0
     - 91
     - 88
   * - clear timer
     - 217
     - 56
     - 0
     - 273
     - 266
   * - register file
     - 7,275
     - 2,563
     - 81
     - 9,919
     - 9,218
   * - packet engine
     - 523
     - 164
     - 0
     - 687
     - 628
   * - core clock mux and resets
     - 11
     - 18
     - 2
     - 31
     - 31
   * - scan outputs tied low, tie cells
     - 8
     -
     -
     - 10
     - 35
   * - cells of the flow
     -
     -
     -
     -
     - 12,214
   * - total
     - 31,271
     - 8,866
     - 175
     - 40,314
     - 50,398

The routed clock gates include the tree stage's gate clones (633 in all),
which is why the receivers grow from synthesis to route.

.. list-table:: Routed cells by kind
   :header-rows: 1

   * - kind
     - top
     - lane
   * - logic
     - 28,650
     - 17,126
   * - scan flops
     - 8,816
     - 1,267
   * - other flops
     - 50
     - 8
   * - clock gates
     - 633
     - 7
   * - tie cells
     - 35
     - 2
   * - hold buffers
     - 6,294
     - 2,116
   * - balance pads
     - 216
     - 0
   * - clock tree buffers and dummy loads
     - 292 and 64
     - 88 and 58
   * - scan_en trunk buffers
     - 7
     - 0
   * - port buffers
     - 2,478
     - 407
   * - repair buffers
     - 2,863
     - 837
   * - placed standard cells
     - 50,398
     - 21,916
   * - taps and end caps (not counted above)
     - 2,648
     - 1,336
   * - fill (not counted above)
     - 238,827
     - 67,848

The lane's units, the register file by register group and the whole block
are in the specification's size table and in ``size.txt``. Eight lanes and
the top come to 197,130 cells synthesized and 225,726 routed, against the
estimate of 176,000.

Hold buffers
------------

The report follows each hold buffer through the chain it belongs to and
sorts it by the pins at the chain's far end and the pin that drives it.

.. list-table::
   :header-rows: 1

   * - path
     - top
     - lane
   * - scan hop, QN of one flop to SI of the next
     - 5,856 (592.0 um2)
     - 603
   * - scan hop whose net also feeds logic
     - 174
     - 0
   * - other scan paths to SI, scan enable
     - 12
     - 29
   * - from an input port
     - 63
     - 819
   * - between registers
     - 189
     - 665
   * - total
     - 6,294 (631.9 um2)
     - 2,116 (154.3 um2)

The claim that the clock tree stage's hold repair sits mostly on scan hops
holds. The same count on the stage's own database (``size_routed.py`` with
``SIZE_ODB=build/courser_tfe/4_cts.odb``) finds 5,985 hold cells there, not
the 4,756 that the repair's message reports (``Inserted 4756 hold
buffers``), and 5,663 of them on scan hops alone. We did not find out why
the message counts fewer.

Area to recover after the release
---------------------------------

- Lane hold buffers, 2,116 per lane and 16,928 in the block. The 819 on
  the sample inputs follow from a minimum input delay of 0 at the mean
  clock arrival, which leaves out the top's port buffer in front of every
  sample pin.
- Top hold buffers on scan hops, 5,856 cells and 592.0 um2 (and 174 on
  shared nets). They are repaired in the flow's mode with the 16 ps margin
  of every path, while the hops matter only in scan shift.
- The register file's packet read port of the fit matrix, about 1,200
  cells, the size of the fit's own port (1,228).
- Clock tree dummy loads, 64 at the top and 58 per lane.

The 35 tie cells of the top, one per tied pin, are there because one shared
tie net read 416 ps of slew, and leave almost nothing to recover.

Not checked
-----------

The attribution rule was not compared with a hierarchical synthesis, so a
unit's logic figure is as good as the rule. None of the recoveries above was
tried, and their figures are the cells that would go, not a result.
