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
