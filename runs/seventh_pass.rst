Seventh pass: the top on the lane sized at 54%
==============================================

This pass took the lane of trial lane-signoff-6 into the flow, signed it off
with its record, and rebuilt the top on it from the floorplan. The runs are
top-signoff-12 to top-signoff-15 in ``runs/runs.csv``. The top's database of
this pass (top-final-10) comes from the flow of commit ``fcdac8c``; commit
``b9a1b90`` then changed the floorplan's M7 reserve (see below), and the top
has not yet been rebuilt on that change.

The tool rows tried again
-------------------------

``signoff`` 1.6d, run on top-final-9 with ``--only timing`` (top-signoff-12),
gave the same misses to the tenth of a picosecond as top-signoff-11: the
sample inputs' hold and the scan outputs' setup still count from the ideal
edge, since the mean clock arrival leaves out the hardened lanes'
registers. The rows stay ``tool:`` rows, with the figures of this pass.

The lane
--------

The lane flow of lane-signoff-6 (sized at 54%, the south band's east strap
kept, a clock buffer of its own for res_toggle's register, BUFx4f output
port buffers, a fifth of each layer held back in global route) is now the
flow (``34092e7``). lane-signoff-7, ``signoff run -j 4 --record`` on it:
SIGNOFF PASS, 26 checks; setup +9.0 ps at SS, hold +13.9 ps at FF, IR drop
0.37%, 14.56 mW, routed utilization 58.7% (layout-check, checks-layout-11).

The top's north-west corner
---------------------------

The trial top on this lane (top-route-10) had not converged in detailed
routing: 1,833 of its 2,494 violations lay west of the first SRAM. Reading
its database (top-route-10b):

- after placement the corner held 60% cell area in 5 um bins; after the
  clock tree 95 to 110%, with 313 scan flops and 664 hold buffers in
  20 x 20 um;
- every one of those hold buffers sat on a scan hop (QN to SI); over the
  whole top, 8,367 of the hold buffers were on scan hops;
- on the top of top-final-9 (which routed), scan hops took 0.6 to 0.8
  buffers each at near-zero skew and 2 to 4 where the capture clock came
  20 to 80 ps late: the 26 ps asked (10 ps uncertainty and the flow's 16 ps
  margin) is more than an SDFHx1's clock-to-output at FF.

Three trials from one placement, judged after the tree and at global route:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells after the tree
     - global route
   * - top-cts-17, top-grt-11
     - band at 42% (die 220.590 um tall), placement density 0.70
     - 8,371 BUFx2, 610 um2
     - +10.8 ps setup, +6.2 ps hold
   * - top-cts-18, top-grt-12
     - and the kit's HB delay cells in the tree stage's hold repair
     - 5,888 HB4xp67 and 45 BUFx2, 604 um2
     - -43.0 ps setup after the stage's hold repair
   * - top-cts-19, top-grt-13
     - and the core clock tree SLVT
     - 5,745 HB4xp67 and 48 BUFx2, 590 um2
     - +27.6 ps setup, +16.0 ps hold, no overflow

With the larger band the corner reads 60 to 96% after the tree, and 39 bins
of the band exceed 80% (67 in top-grt-10). top-grt-13 was routed.

clk_core insertion
------------------

In LVT the core clock reached its registers 306.9 to 386.0 ps after the port
at SS (checks-clock-9). The port buffer and the test clock mux took about
90 ps of it, five levels of BUFx24 and the leaf buffer about 270 ps, and
the DC gates the rest. The core tree is now SLVT from the port buffer to the
gates (``fcdac8c``); the sample-clock trunks and the lanes' trees stay LVT.
The stage's estimate fell from 286.7-396.5 ps to 247.4-357.5 ps, and the
routed top reads 259.1 to 347.3 ps (checks-clock-10): insertion meets 350 ps,
but skew is 88.2 ps against 80 (79.1 in LVT), since the free branches came
out earlier than the gated ones. That row stays open.

Detailed route
--------------

top-route-11 stopped at 69 violations from the ninth pass on, through the
router's stubborn-tile passes of six minutes each. All lay at y 152.6 um:
M5 spacing, end-of-line and shorts between the lanes' north pins (M5, 0.24 um
apart) and the band's M5 straps, which start at the first M6 strap, 0.165 um
above the lanes' edge. A pin between a VSS and a VDD strap stood 24 nm from
each. ``flow/scripts/top_strap_ends.tcl`` now cuts back each band strap within
0.1 um of such a pin to start 0.9 um above the edge, and removes its via to
the first M6 strap of its net (86 straps; ``check_power_grid`` finds both
nets connected). top-route-12: 24,517 violations after the first pass, 0
after the ninth, 50 minutes at 12 threads.

M7 reserve
----------

The CI trial of ``fcdac8c`` (ci-14) failed the floorplan check: the 26
centred reserve stripes hold 32.8% of the M7 tracks on the wider die,
against a third. ``b9a1b90`` reserves the stretches between the die's edges
and the outer straps whole (33.9%, top-floorplan-2). top-final-10 was built
before that change; its routing leaves the 26 stripes clear
(checks-layout-11) and uses 507 um of M7 signal wire in all. A rebuild of
the top on ``b9a1b90`` gave the same placement, instance for instance
(top-place-10), and is to be taken through routing.

Own checks on top-final-10
--------------------------

.. code-block:: text

   make flat-timing (checks-flat-12)
   mode     corner    setup WNS    setup TNS     hold WNS     hold TNS
   func_a   SS          11.2 ps       0.0 ps      11.2 ps       0.0 ps
   func_b   SS          12.9 ps       0.0 ps      11.2 ps       0.0 ps
   shift    SS         197.1 ps       0.0 ps      11.2 ps       0.0 ps
   func_a   FF         200.9 ps       0.0 ps       5.3 ps       0.0 ps
   func_b   FF         200.9 ps       0.0 ps       5.3 ps       0.0 ps
   shift    FF         381.2 ps       0.0 ps       5.3 ps       0.0 ps
   flat timing: all targets met

   make clock-check (checks-clock-10)
   clk_core at SS, from the port to the top's registers and SRAMs, in ps
   mode      sinks     min    mean     max   skew
   func_a     8882   259.1   297.8   347.3   88.2
   FAIL clk_core func_a skew 88.2 ps, limit 80 ps

   make layout-check (checks-layout-11)
   ok   slvt: lane 6031 of 21916 cells, 27.5 %, limit 35 %
   ok   utilization: lane 2714.8 um2 of cells in a core of 32.08 x 144.18 um, 58.7 %, planned 58 %, limit 60 %
   ok   slvt: top 4374 of 50018 cells, 8.7 %, limit 35 %
   ok   slvt: whole design 52622 of 225346 cells, 23.4 %, limit 35 %
   ok   m7_use: signal 507 um and straps 117386 um of 1119715 um of tracks (5076 tracks), 10.5 %, limit 66.7 %
   ok   m7_reserve: 26 stripes, 4.1 um wide, no wire in them

   make gate-v1-report (checks-gate-v1-2)
   router V1 cuts inside a DC gate's outline: 0
   router V1 cuts under 23 nm corner to corner from a gate's cut: 0

   make scan-shift-top (top-scan-shift-11): SCAN SHIFT PASS, 40 chains
   make scan-shift, routed lane (lane-scan-shift-7): SCAN SHIFT PASS, 4 chains
   make mux-check, routed lane (lane-mux-7): shortest lane-clock pulse 444.5 ps, worst switch 6.33 clk_a cycles, MUX CHECK PASS
   make handoff (handoff-6): views for func_a, func_b and shift at SS, TT and FF

Sign-off of the top
-------------------

top-signoff-13, a full run, was stopped after its slack group had failed
only because the three res_toggle setup rows no longer had a miss under
them. With those rows removed, ``--only slack`` (top-signoff-14) showed the
func_b output-setup row empty too (+12.5 ps), which the command had not
named; it went by the rule that a row with nothing under it is removed.
top-signoff-15, ``signoff run -j 8 --record``, 61 minutes:

.. code-block:: text

   OPEN  slack        55 of 63 items passed
           fail output_setup/func_a/SS: -0.19338 ns, u_lane2/scan_out[0] to scan_out[8]; 296 of 338 endpoints miss [open: tool: ...]
           fail hold/func_a/SS: -0.21996 ns, scan_in[23] to u_lane5/scan_in[3]; 2088 of 20458 endpoints miss [open: tool: ...]
           fail output_setup/func_a/TT: -0.04293 ns, u_lane6/scan_out[0] to scan_out[24]; 30 of 338 endpoints miss [open: tool: ...]
           fail hold/func_a/TT, func_a/FF, func_b/SS, func_b/TT, func_b/FF: -0.17257 to -0.22293 ns, the same 2088 endpoints [open: tool: ...]
   PASS  ir           drop/VDD 1.746 %, drop/VSS 1.7937 % (at most 2.5)
   PASS  clocks       slew/func_a/TT 56.526 ps (at most 60); port skew 39.7 ps (at most 50)
   PASS  drc          ran 258 rules on 152 of the die's 759 windows
   PASS  mutants      29 of 30 caught, 20 of 20 control (survivor 7)
   PASS  levels       lane-signoff-7
   SIGNOFF OPEN courser_tfe (not signed off): 28 passed; open: slack

Open after this pass
--------------------

- The ``tool:`` rows of the lanes' port budgets (above); flat timing passes
  those paths (checks-flat-12).
- clk_core skew 88.2 ps against 80 (checks-clock-10).
- The top on the M7 reserve of ``b9a1b90``: placed, clock tree, global
  route, detailed route (0 violations after nine passes) and GDS done
  (top-place-10, top-grt-14, top-route-13, top-final-11), to be checked and
  signed off.
- The top's part of ``make signoff`` end to end.
