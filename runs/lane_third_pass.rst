Lane: third pass, supply drop, scan outputs and the Farrow registers
====================================================================

After the second sign-off the lane had three things open: the static drop
was just over the lane's 0.5% share (0.505% VDD, 0.519% VSS), every
``scan_out`` was unknown after reset in functional mode, and the Farrow
registers sat at the north end. We changed the grid, the chain stitching and
the return path's placement, rebuilt from the power grid with
``make lane-grt``, then ``make lane-route lane-final lane-views`` (6 threads
throughout) and ran the full sign-off with ``--record``. A second build,
which tried to take the drop further down, was stopped at global route and
is not kept.

Supply drop
-----------

The drop map of the second sign-off shows a mean drop of 0.6 mV and single
peaks of 3.5 mV, all on one rail next to a leaf clock buffer (BUFx24, about
35 uA). The M6 straps are the sources, so none of the loss is on M6 and wider
M6 straps would not help. It comes from the M1 and M2 rails (28 ohm/um
together) between two M5 straps 5.4 um apart and from the M2 to M5 via stack
at each strap (about 20 ohm). A second cause showed at the east edge: the last
M5 pair stands 3.4 um from the core's edge, so the rails end in a stub fed
from one side only.

We checked candidate grids on the routed database of the second sign-off with
``analyze_power_grid`` and the sign-off's own instance powers, which
reproduced its 3.53 and 3.63 mV exactly. The M5 pitch of 2.7 um everywhere
gave 1.86 mV, but that was the grid whose south band did not route. With
2.7 um only above the band the band kept 3.2 to 3.4 mV, because its rows
hold the input registers, their leaf buffers and most hold buffers (1.6
times the column's mean power). Moving the tree's buffers onto strap pairs
took that to 2.8 mV.

The fix keeps the south band's wiring as it was. Below the second pair of M6
straps (y 6.85 um) the M5 straps stay at 5.4 um, and above it they are at
2.7 um. The grid script covers the extra straps in the band with temporary
M5 obstructions while pdngen runs, so they start on the second M6 pair::

   VSS M5 straps: 6 through the south band, 6 above it
   VDD M5 straps: 6 through the south band, 6 above it

After the tree is built, the clock tree stage moves each buffer along its row
to straddle the nearest VDD and VSS pair, with no two buffers on one pair in
the same or a neighbouring row, and fixes it::

   clkbuf_leaf_46_lane_clock_regs left in place
   clock buffers on straps: 81, farthest move 4.29 um

Sign-off read 0.38% on VDD and 0.43% on VSS. Above the band the worst drop is
1.9 mV. The peak is now the east stub of the band::

   VDD  2.67 mV  hold2215   (31.725, 4.050)
   VSS  2.98 mV  place622   (31.698, 5.400)

Scan outputs
------------

We took the chain ends of the earlier patch unchanged. Each chain ends on the
reset control flop nearest the natural end of its strip, and none of these
is a synchronizer stage::

   chain 3 ends on u_return.upd_ack$_SDFF_PP0_, 1.6 um from the strip's end
   chain 1 ends on u_accum.res_toggle$_SDFFE_PP0P_, 2.1 um from the strip's end
   chain 0 ends on u_accum.count\[7\]$_SDFFE_PP0P_, 9.1 um from the strip's end
   chain 2 ends on u_accum.block_done$_SDFF_PP0_, 17.1 um from the strip's end

The four-state check ran on the top's RTL with the routed lane netlist
(``build/tfe_lane/6_final.v``) in every lane, with the platform's cell models
(``scripts/xcheck_reset.py --cell-models --run-ns 400``), and its self-test
without resets failed as intended::

   lane resets released at 24.428 ns
   response words 3, frw strobes 0, unknowns 0
   XCHECK PASS

Farrow and middle registers
---------------------------

Before global placement the middle register and its clock gate are fixed
halfway up the column, as in the earlier patch. The Farrow registers, their
gate and ``frw_strobe`` go into a block of 12 columns on every second row,
starting on the row of the second M6 pair, so they sit just north of the
band rather than in it. The placer puts the rest around them, and they are
free again for legalization. At global route::

   u_return.frw_word*            32  y 6.21..8.10  x 4.10..30.51
   u_return.middle_word*         32  y 70.47..72.90  x 8.15..24.95
   u_return.captured_word*       32  y 137.70..140.13  x 19.12..27.49

A few Farrow flops were legalized one or two rows into the band. The
``frw_*`` wires cross the band as before, since they always ended at the
south pins.

Routing
-------

Global routing at the second sign-off's 25% derating ended without overflow
after its extra iterations::

   M2              119211         46030           38.61%             0 /  0 /  0
   M3              154331         86030           55.74%             0 /  0 /  0
   M4              119229         10555            8.85%             0 /  0 /  0
   M5              111847         35152           31.43%             0 /  0 /  0
   M6               75305          1814            2.41%             0 /  0 /  0

In the flow mode only the free scan enable missed (-6.6 ps to the Farrow
flops' SE). In func_a the worst setup slack was +13.0 ps at SS and the worst
hold slack +13.9 ps at FF, so we routed. Detailed routing took 32 minutes,
from 5,924 violations to 0 in six iterations (107,079 um of wire, 214,390
vias).

Sign-off
--------

The first run ended ``SIGNOFF FAIL`` on ``ir`` alone, because both drop rows
were still in ``signoff/pending`` and now passed::

   FAIL  ir           2 of 4 items passed, 1046 s
           fail pending/drop/VDD: nothing fails under the pending row tfe_lane:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row tfe_lane:ir:drop/VSS: remove the row

We removed the rows and ran it again on the same database (run
lane-signoff-4), which passed every check::

   PASS  ir           2 of 2 items passed, 1326 s
   SIGNOFF PASS tfe_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Routed lane (extracted, 5% OCV)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func_a
     - +19.9 ps
     - +202.9 ps
     - +40.3 ps
     - +12.0 ps
   * - func_b
     - +146.7 ps
     - +292.1 ps
     - +40.3 ps
     - +12.0 ps
   * - shift
     - +146.7 ps
     - +292.1 ps
     - +40.3 ps
     - +12.0 ps

``make scan-shift`` and ``make mux-check`` on ``6_final.odb`` passed after
their self-tests had failed as intended::

   worst switch to clk_a 6.33 cycles (first edge 5.83), to clk_b 4.79 cycles (first edge 4.29), limit 8
   MUX CHECK PASS
   SCAN SHIFT PASS

The LEF has the same size, signal pins and supply pins as before. Only its
obstruction rectangles grew by 0.16 um on the west and 0.07 um on the east,
still inside the outline.

Second build, not kept
----------------------

To remove the east stub's peak we added a placement blockage over the band
east of x 29.7 um (1.08 um beyond the last M5 pair), which cost no wiring. On
the first database the same cells moved aside gave 2.43 mV on both nets. The
first try also covered the row end caps (DPL-0033). With the end caps left out
it placed and routed globally without overflow, but the east sample inputs'
buffers moved west and func_a missed at global route::

   u_round.beat[117]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1087.30 1093.55   -6.24 (VIOLATED)

The path is ``smp_data[117]`` through five hold buffers to its input
register. We did not route that build, and the flow scripts are those of the
first build. Keeping the drop peak off the east stub without that cost is
left open, for example by a blockage only for hold buffers or by balancing
the M5 pairs between the two edges.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - second sign-off
     - this pass
   * - M5 strap pitch
     - 5.4 um
     - 5.4 um in the south band, 2.7 um above
   * - static drop VDD, VSS
     - 0.505%, 0.519%
     - 0.38%, 0.43%
   * - global route overflow, derating
     - 0 at 25%
     - 0 at 25%
   * - worst setup, func_a SS
     - +2.3 ps
     - +19.9 ps
   * - worst hold, FF
     - +12.8 ps
     - +12.0 ps
   * - lane insertion from the clk_a pin, SS
     - 244.8 to 273.2 ps
     - 232.9 to 264.0 ps
   * - lane insertion from the clk_b pin, SS
     - 247.7 to 276.1 ps
     - 235.2 to 266.3 ps
   * - skew at the lane's registers, SS
     - 28.4 ps
     - 31.2 ps
   * - port registers from their mean
     - 12.5 ps
     - 13.1 ps
   * - Farrow registers, y
     - north end
     - 6.2 to 8.1 um
   * - ``scan_out`` after reset (netlist)
     - unknown
     - known
   * - router violations, DRC beyond stock
     - 0, 0
     - 0, 0
   * - cell area, power
     - 2,701 um2, 14.3 mW
     - 2,702 um2, 14.5 mW

The drop on VSS is 0.01 points over the 0.42% that we aimed at, though well
inside the lane's 0.5%. Not checked here: flat timing with the top, and the
intermediate databases from the power grid to the clock tree in the build
folder, which are those of the second build. A clean rebuild regenerates
them from these scripts.
