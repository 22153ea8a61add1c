Top: clock trees, global route and the first detailed routing
=============================================================

The back-end stages of the top (``flow/courser_tfe_back.mk``, scripts
``top_cts.tcl`` to ``top_final.tcl``) ran on the placed top of run
top-place-4 at commit ``66cb53d``. The scripts and the traps met while writing
them are in the back-end record (``runs/top_back_end.rst``), whose runs used an
earlier trial placement.

Clock trees
-----------

The two sample-clock trunks are binary trees of BUFx12f along the south
channel, one level for each halving of the lane span, so every lane pin sees
the same wire and the same three buffers. At SS on the placement estimate::

   clk_a at the lane pins, latest rise at the slow corner (ps): 113.8 113.8 113.7 113.6 113.6 113.5 113.4 113.3
   scan_clk at the lane pins, latest rise at the slow corner (ps): 131.1 131.1 131.0 130.9 130.9 130.8 130.7 130.7

With the lane's own 233 to 266 ps (run lane-signoff-4) a lane register sees
about 350 to 380 ps against the 600 ps limit. The core tree misses both of its
limits::

     372.9         network latency u_estimator.u_cordic.g_step[2].next_x[24]$_DFF_P_/CLK
             630.1 network latency u_estimator.u_hist0.u_ram/clk
     372.9   630.1 latency
             257.2 skew

The SRAM clock pins, hung on the register tree after it was built, come
last, and the register tree itself starts late because the builder balances
the free tree to the slowest of the 175 gated branches. The slowest branches
reach cells that global placement put in the south channel and the channels
beside the lanes: 5,743 cells of the top lie below the lanes' north edge,
412 of them scan flops, up to 150 um from the rest of the core. The flow's
comment said soft blockages kept the channels free, but no blockage had been
made. The fix (soft blockages over the south channel and the lane channels,
and the north band sized for 40% utilization to make up the area) was started
as a new placement and had not reached the clock tree at this record.

Routing
-------

Global routing ended with zero overflow, and repair left the flow mode at
-15.1 ps setup and +15.3 ps hold, worst of SS and FF. Detailed routing on 8
threads went from 26,067 violations after its first pass to 5,839 after its
second, about 20 minutes and 20 GB a pass, and was stopped in its third to
free the cores. There is therefore no routed top, no GDS of it and no sign-off
run at the top yet.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-4
     - top-cts-4
     - top-grt-4
   * - flow setup WNS (worst corner)
     - -10.4 ps (SS)
     - -4.7 ps
     - -15.1 ps
   * - hold WNS
     - n/a
     - +15.5 ps
     - +15.3 ps
   * - overflow
     - n/a
     - n/a
     - 0
   * - clk_core insertion, skew (SS)
     - ideal
     - 373 to 630 ps, 257 ps
     - not reported

Not checked here: extracted timing, the port budgets of the lane pins (the
back-end record shows that the sign-off's clock reference skips hardened
blocks, which puts the sample and Farrow budgets on the ideal edge), the
own checks on a routed top, antennas, DRC and LVS.
