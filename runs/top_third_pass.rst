Top: third pass, from a new floorplan to sign-off
================================================

This pass rebuilt the top from synthesis with the changes that the full
sign-off of the second pass (top-signoff-1) called for. Every stage ran
through ``make top-floorplan top-bumps top-final`` at the pinned thread counts
(8, with 4 for the clock tree and 12 for detailed routing); the runs are
top-place-6 to top-signoff-3 in ``runs/runs.csv``.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - miss in top-signoff-1
     - cause found
     - change
   * - slew 416.5 ps at the lanes' reset synchronizers
     - one TIELOx1 drove 12 pins over 160 x 60 um; repair leaves tie nets alone
     - ``repair_tie_fanout`` at placement: 12 TIELO and 18 TIEHI cells
   * - slew up to 390 ps elsewhere, setup -86.4 ps
     - extracted wiring read slews 30% above the global-route estimate and
       setup 62 ps worse; the worst path started at an SDFHx1 driving 17 pins
     - repair at global route with 30% slew, 20% capacitance and 40 ps setup
       margins; scan flops may change drive (SDFHx1 to x4)
   * - clock-pin slew 140 ps at TT against 60
     - gated nets of up to 16 registers hung directly on an ICGx2
     - those 212 gates become ICGx8DC before the tree is built
   * - flat shift setup -300.1 ps
     - slew repair strung the lanes' scan_en pins on one chain of 30 buffers
       with the core's scan enables (2.1 ns)
     - a binary scan_en trunk to the eight lanes in the first row above them
       (port to lane pin 322 ps at SS on the old database)
   * - IR drop 2.94% in the south channel
     - the channel's port buffers were 25 um from the nearest bump
     - the first bump row moves over the channel with a site on every column
   * - macros: lane LEF mismatch
     - placement had read a floorplan database from before the lane's last
       views
     - stamps chain since the second pass; the floorplan was rebuilt
   * - setup after routing
     - repair stops at global route
     - the threshold-voltage ECO stage is on (TOP_ECO=1)

The IR change was judged first on the routed database of the second pass:
``signoff run --only ir`` with the new bump file read 1.68% on VDD and 1.73%
on VSS (run ir-bumps-1), against 2.94% before.

Stages
------

.. list-table::
   :header-rows: 1

   * - run
     - flow setup WNS
     - TNS
     - hold
     - note
   * - top-place-6
     - -7.1 ps
     - -200.9 ps
     - +10.3 ps
     - 50,026 um2, 75% of the rows; 9 min
   * - top-cts-8
     - -12.2 ps
     - -209.8 ps
     - -24.6 ps
     - clk_core 329.8 to 477.3 ps at SS, skew 147.6 ps (tree estimate)
   * - top-grt-7
     - -11.2 ps
     - -25.7 ps
     - +15.3 ps
     - zero overflow; -366.3 ps before repair; 32 min
   * - top-route-4
     -
     -
     -
     - 28,281 violations after the first pass, 0 after the fourteenth;
       477,259 um; 1 h 46 min at 12 threads
   * - top-eco-4
     - -23.7 ps before
     -
     - +2.4 ps
     - 170 swaps in the first round took the endpoints under +10 ps from
       55 to 8; the eight are lane res_toggle crossings, which no swap at
       the top reaches

The ECO's first run (top-eco-3) extracted parasitics in the session that
wrote its database, and extraction drops the detailed router's patches from
the database it runs on: all 98,776 were gone, and the sign-off run on it
(top-signoff-2, stopped) read about 25,000 min-area and corner-spacing
errors in its routing check. The stage now extracts in a session of its own
(``flow/scripts/top_extract.tcl``), and the final DEF holds all 98,776
patches again (top-final-3).

Sign-off, top-signoff-3
-----------------------

``signoff run signoff/courser_tfe.toml -j 8 --record`` on top-final-3 took
83 minutes::

  SIGNOFF FAIL courser_tfe (not signed off): 24 passed; failed: rtl, drc,
  clocks, record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-1
     - top-signoff-3
   * - setup, SS (views)
     - -86.4 ps, 79 endpoints
     - -10.4 ps, 9 endpoints, all lane res_toggle crossings
   * - slew over 320 ps, SS
     - 139 pins, worst 416.5 ps
     - 15 pins, worst 329.7 ps
   * - clock-pin slew, TT
     - 140.1 ps, 1,042 pins over 60 ps
     - met
   * - IR drop
     - VDD 2.94%
     - VDD 1.67%, VSS 1.73%
   * - rtl
     - 3,140 registers, 8 SRAM inputs
     - 189 registers, SRAM inputs proved
   * - macros, LVS, routing
     - macros failed on the stale abstract
     - all pass
   * - DRC (141 sampled windows)
     - pass
     - one V1.S.2 marker at (199.91, 168.11) um

The clocks and record checks failed only on pending rows that no longer
fail (clock-pin slew in three modes, the record row), and rtl also on its
SRAM row; those rows are removed. The 189 rtl registers all sit behind 21
CORDIC registers that synthesis folded as constants, which the synthesis
hook of run top-synth-names-1 keeps. The sample-input hold and the lanes'
scan-output setup stay as ``tool:`` rows: their budgets count from the ideal
edge because the registers are inside the hardened lanes, and flat timing
passes both.

Own checks
----------

- flat timing (checks-flat-5): setup +1.0 ps at SS in func_a and func_b,
  +0.9 ps in shift (-86.4 and -300.1 ps before); hold +2.4 ps at FF in the
  functional modes; shift at FF -12.4 ps from scan_in[33] into one register
  file flop;
- clock check (checks-clock-4): lanes 228.1 to 260.2 ps from the pin, modes
  within 1.7 ps; clk_core 362.7 to 469.3 ps, skew 106.6 ps at SS, still over
  350 and 80;
- layout check (checks-layout-4): SLVT 6.5% at the top, 22.2% over the
  design; lane utilization 62.7% is the one failure;
- scan shift (top-scan-shift-4): all 40 chains pass;
- crossing hold (crossing-hold-1): 44 captures and 32 loads, no violation.

Open
----

- the lane res_toggle crossings against the 445 ps bound in view-based
  timing;
- 15 pins of slew, on the scan-enable pins of cloned clock gates, which the
  clock-tree stage adds after placement's repair;
- clk_core insertion and skew;
- flat shift hold at FF, -12.4 ps;
- the rtl registers, for the next build with ``TOP_KEEP_REGISTERS=1``;
- the DRC marker, and DRC on every window;
- bench coverage of mutant 7.
