Top: second pass from the lane's views to sign-off
==================================================

This pass rebuilt the top's back end on the views of the signed-off lane
(lane-signoff-4), with two changes that the first pass called for: the core's
logic kept out of the south channel, and a core clock tree whose SRAM clocks
and small gated nets no longer set its latest arrival. Runs top-views-5 to
top-grt-6 are in ``runs/runs.csv``; the commands were ``make top-views``,
``make top-place``, ``make top-cts``, ``make top-grt`` and ``make top-final``
at the thread counts that the Makefile pins (8, with 4 for the clock tree and
12 for detailed routing).

Placement
---------

In the first pass 5,867 cells lay below the lanes' north edge, 412 of them
CORDIC flops and about 2,900 their logic, 140 um south of the rest of the
core tree. The cause: the north band's free area was too small for the padded
cells at the target density of 0.60, so the global placer spilled into the
south channel, which has rows for the port buffers. A soft blockage over the
south channel now keeps the core's logic out (the global placer honours soft
blockages, while port buffering, repair and detailed placement do not), and
the target density is 0.74 against the 0.66 that the placer reports as the
least feasible.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-4
     - top-place-5
   * - cells below the lanes' north edge
     - 5,867
     - 2,445 (2,320 port buffers, taps)
   * - flow setup WNS at SS, placement estimate
     - -10.4 ps
     - -3.6 ps
   * - hold at SS
     - 
     - +11.3 ps
   * - run time at 8 threads
     - 
     - 9 min

The picture ``runs/courser_tfe_placed.png`` is top-place-5.

Core clock tree
---------------

The register tree's spread was already narrow; the extremes came from a few
sinks. At top-cts-5 (the first pass's script on the new placement) the latest
sinks were the SRAM clock pins, each hung at the end of a leaf buffer's net up
to 61.5 um away with its 25 fF pin, and every gated net, however small, had two
levels of buffers under its gate, about 55 ps at SS, to which the builder
then delayed the free tree. Two changes went into ``flow/scripts/top_cts.tcl``:

- each SRAM clock pin has a BUFx12f of its own beside the SRAM's outer edge,
  fed from the net that drives the nearest ungated leaf buffer, so the SRAM
  sits one buffer below the same branch point as the flops around it;
- the 234 gated nets of at most 16 registers are left to their ICG
  (``set_cts_config -skip_nets``), which drives them directly.

clk_core network latency, rise, from the tree report of each run (ps):

.. list-table::
   :header-rows: 1

   * - run
     - SS min
     - SS max
     - SS skew
     - FF skew
     - flow setup / hold after repair
   * - top-cts-5 (first pass's script)
     - 326.7
     - 521.0
     - 194.3
     - 
     - -13.6 / -9.2 ps
   * - top-cts-6 (SRAM buffers)
     - 326.6
     - 474.2
     - 147.6
     - 104.0
     - -15.1 / +13.6 ps
   * - top-cts-7 (both, kept)
     - 317.1
     - 462.7
     - 145.6
     - 97.2
     - -13.6 / -6.2 ps

The latency still misses 350 ps by more than 100 ps. Along the slowest path at
SS, the port buffer, the core's test clock mux (ICG and OR2) take about 100 ps
before the tree's root, five levels of BUFx24 about 165 ps, the clock gate
about 22 ps and its own buffers the rest; the free tree carries four delay
buffers (about 105 ps) to match the gated branches. Meeting 350 ps needs a
tree with fewer levels above the gates, or fewer and larger gates, and was not
reached in this pass; the pending row stays.

Global route
------------

top-grt-6 routed with zero overflow. After repair the flow mode, worst of SS
and FF with router parasitics, reads -24.2 ps setup and +12.6 ps hold
(TNS -104.4 ps). Its worst paths:

- u_estimator.u_fit.coef_col to u_regfile.coef_value[16], -24.2 ps: a net of
  fanout 12 strung on four repair buffers across the band;
- u_lane0/res_toggle to its receiver's synchronizer, -14.0 ps against the
  445 ps crossing bound: the lane view's arc from its clock pin (441.7 ps at
  SS) holds the lane's own clock latency, so the top's share of the bound is
  left with 3.3 ps (lanes 1 and 2: -0.4 and -7.3 ps);
- scan_en to the CORDIC flops' SE pins on scan_clk, -8.4 ps: fifteen levels of
  slew buffers.

Detailed routing and final stage
--------------------------------

top-route-3 routed at 12 threads: 26,751 violations after the first pass,
then 5,918, 4,886, 337, 77, 22, 12, 12 and 0 after the ninth, in 64 minutes
(21.7 GB at peak); 473,150 um of wire and 639,794 vias, no antenna violation
(the kit has no antenna rules). Fill, extraction and the GDS with the lane's
layout merged took under two minutes (top-final-1). With the extraction read
back as SPEF the flow mode reads -99.1 ps setup and +1.7 ps hold.

Two ECO forms were tried and neither is in the database:

- hold buffers, then incremental global route and detailed route of the 284
  changed nets (top-eco-1): the router took up every net of the top and read
  2,101,989 violations after its first pass;
- threshold-voltage swaps, which need no new routing (top-eco-2, scratch
  folder): 381 swaps left 6 of 250 failing endpoints, one more left 3, and
  the closing report read -4690.8 ps worst slack, which is not understood.

The stage is in the Makefile (``TOP_ECO=1``) and off by default.

Sign-off, top-signoff-1
-----------------------

``signoff run signoff/courser_tfe.toml -j 8`` in full on top-final-1:
SIGNOFF FAIL, 22 checks passed, eight failed, in 82 minutes. Excerpt::

   PASS  equiv        6 of 6 items passed
   FAIL  crossings    2 of 4 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        51 of 63 items passed
   FAIL  macros       10 of 11 items passed
   PASS  bench        18 of 18 items passed
   FAIL  ir           1 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       12 of 15 items passed
   FAIL  rtl          4 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL courser_tfe (not signed off): 22 passed; failed: rtl,
   crossings, macros, ir, slack, clocks, electrical, record

The top's configuration had no ``[[crossing]]`` entries; they were added, and
``signoff --only crossings`` on the same database passes (top-crossings-1).
Every other miss has its row in ``signoff/pending``. The macros item showed
that the top had been placed on a floorplan database from before the lane's
last views: the placement stage's content stamp did not depend on the
floorplan stage's target, so ``make top-place`` did not rebuild the floorplan
when the lane abstract changed. The stamps of the top's front end now chain.

Own checks on the routed top
----------------------------

- ``make flat-timing`` (checks-flat-3): func_a and func_b at SS -86.4 ps setup,
  +1.7 ps hold; shift at SS -300.1 ps from scan_en into the lanes' scan-enable
  pins, shift at FF -9.2 ps hold on one scan path; FF setup +168.2 ps.
- ``make clock-check`` (checks-clock-2): lanes 228.1 to 260.2 ps from the pin
  and 324.1 to 359.9 ps from the port at SS, skew 31.2 ps, modes within
  1.8 ps; clk_core 357.4 to 452.3 ps, skew 94.9 ps at SS.
- ``make layout-check`` (checks-layout-2): SLVT 6.2% top, 22.2% whole design;
  channels 5.49 um; M7 10.3% used; lane utilization 62.7% fails.
- ``make scan-shift-top`` on the final database (top-scan-shift-2): all 40
  chains pass.
