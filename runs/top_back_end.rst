Top back end, first pass
========================

The top's stages after placement are clock trees and repair (``top_cts.tcl``),
global route (``top_global_route.tcl``), detailed route
(``top_detail_route.tcl``) and fill with the final views
(``top_final.tcl``), all on the slow and fast corners loaded by
``top_corners.tcl``. The make rules are in ``flow/courser_tfe_back.mk``
(``make top-cts top-grt top-route top-final``, and ``make top-timing-final``
for the per-mode reports). We ran the chain once on the placed top of an
earlier RTL (``build/courser_tfe/3_place.odb``, 44,054 instances) with the
routed lane's views, at 6 threads, to find the traps and the run times. Its
figures judge the scripts, not the design: that placement is being redone.

Clock structure
---------------

The two sample clocks and the scan clock reach the lanes through trunks that
the script builds itself along the south channel. Each is a binary tree of
BUFx12f cells: the buffer at the centre drives two buffers two lane pitches
away, each of those drives two more one pitch away, and each of the last four
drives the clock pins of the two lanes half a pitch to either side. Every
lane then sees three buffers and 135 um of wire, so the insertion is equal by
construction. clk_a's tree sits in row 8 of the channel and clk_b's in row 10,
so both trees have the same cells and the same wire lengths. The trunk
buffers are fixed before the tree builder runs, which never sees those nets
because only ``clk_core`` is a clock during ``clock_tree_synthesis``.
scan_clk has the same tree, and a branch up the channel between lanes 3 and
4 to the core's test clock mux, with one buffer at the foot of the channel
and one at its head.

The core tree is the tree builder's, from the test clock mux's OR2, with
LVT buffers (BUFx12 to BUFx24) and the clock wire taken as the mean of M5
and M6. ``clk_core`` gets a port buffer first, and the SRAMs' clock pins come
off the net before the tree is built and join the nearest leaf net of the
ungated register tree afterwards. The placed top has 175 clock gates, and
7,746 of its 8,800 core registers sit behind them.

Clock gates, the first trap
---------------------------

The first tree (run top-cts-1) put clk_core's registers between 313.6 and
661.7 ps at SS, 348 ps of skew::

   313.6         network latency u_estimator.u_cordic.g_step[2].next_z[8]$_DFF_P_/CLK
           661.7 network latency u_estimator.u_cordic.g_step[5].next_x[23]$_DFF_P_/CLK

The tree builder puts clock gates on a tree of their own, as it does SRAMs,
and then inserts delay buffers (65 to 98 in our trials) to raise the fast
branches to the slowest gated one. The slowest gated branches are slow
because their registers are spread out. The history's write data gate drives
64 registers over 184 um, and the CORDIC steps 2 to 5 drive registers both in
the north band and in the south channel, 150 um apart. The placed top has
449 CORDIC registers and about 3,000 other core cells in the south channel,
under the lanes, which is a placement fault. One CORDIC gate's branch::

   clkbuf_leaf_32_core_clk/Y (BUFx24_ASAP7_75t_L)                        1193.6
   u_estimator.u_cordic.g_step[5].u_gate.u_icg/GCLK (ICGx2)  33.3 fF 213.6  1271.3
   clkbuf_0_u_estimator.u_cordic.g_step[5].step_clk/Y (BUFx24)            1381.5
   u_estimator.u_cordic.g_step[5].next_x[23]$_DFF_P_/CLK  309.3 ps slew   1577.0

The stage now clones every gate whose registers span more than 40 um, one
copy per group within 40 um, at the group's centre (196 clones here). We also
tried the builder's options, each on the same placement, and read the latest
arrival at every core register at SS:

.. list-table:: clk_core at the registers, SS, latest arrival with 5% derate (ps)
   :header-rows: 1

   * - tree
     - 1%
     - median
     - 99%
     - latest
   * - clusters of 10 sinks within 30 um
     - 522
     - 603
     - 706
     - 770
   * - the same, gates moved to their registers' centre
     - 600
     - 711
     - 790
     - 840
   * - gates cloned (kept)
     - 507
     - 588
     - 637
     - 687
   * - gates cloned, ``-clk_nets`` for every gated net
     - 472
     - 568
     - 631
     - 640

``-balance_levels``, ``-delay_buffer_derate`` and the macro clustering
options changed nothing. With ``-clk_nets`` the delay buffers go, but the
gated branches are then not balanced against the free ones. None of these
meets the specification's 350 ps on this placement. The free register tree
alone takes about 270 ps behind the mux, and a compact gated branch about
60 ps more, so the limit needs a placement that keeps each gate's registers
together and the CORDIC in the north band.

Lane ports, the second trap
---------------------------

The port budgets count from the mean arrival at registers, and sign-off's
``at_mean_arrival`` leaves macros out. On the top no standard-cell register
runs on clk_a or clk_b, so every sample and Farrow port is timed against the
ideal clock edge, while the routed lane's view carries its own tree of about
250 ps in its arcs. Run top-cts-2 then read 3,704 hold misses, worst
-214.5 ps at ``u_lane1/smp_valid``, and the per-mode report shows::

   0.0    0.0   clock network delay (propagated)
   0.0    0.0 v input external delay
  14.7   15.7 v input206/Y (BUFx2_ASAP7_75t_L)
  68.4   68.4   clock network delay (propagated)      (u_lane0/clk_b, FF)
 111.0  189.4   library hold time
       -173.2   slack (VIOLATED)

The Farrow outputs read about 300 ps of setup the same way
(``lane6_frw_word[2]`` at -300.8 ps). The lane's port registers see neither,
since both levels budget from the same registers. The flow sessions now leave
the lane-port paths and the clock gates' test enables (held in every signed-off
mode) out of repair, so repair no longer buries the south channel in delay
cells. The committed constraints still give sign-off these figures, which is
open.

Global route
------------

The first global route (run top-grt-1) took 15% off every layer and spent
12 minutes in 14 congestion passes without reaching zero. A trial with
``-allow_congestion`` showed why. The tree builder gives every clock net
double spacing, 2,087 nets here, and the router takes the rule off one net at
a time between rounds of passes::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs

With the rules taken off up front, five passes left 703 overflow (M4 412, M6
208, M2 75, M5 8), all in the north band between x = 120 and 240 um, where the
shared logic sits between the middle SRAM pairs. The horizontal layers there
were short, the vertical ones far from full. The stage now takes the rules
off, keeps the horizontal layers at full capacity (M2 at 95%) and takes 10%
off the vertical ones. Four passes then reached zero::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              905987        234203           25.85%             0 /  0 /  0
   M4              868994        167512           19.28%             0 /  0 /  0
   M6              733535        157696           21.50%             0 /  0 /  0
   M7              397192          1855            0.47%             0 /  0 /  0
   Total          4638996        846441           18.25%             0 /  0 /  0

The top uses M7 for 0.5% of its demand, so the reserve of a third of its
tracks costs nothing here. Repair on the routed estimate took the flow mode
from -71.2 ps to -22.6 ps (TNS -68.5 ps), with hold at +16.0 ps over both
corners after 162 more hold buffers. The misses left are CORDIC steps, as
at placement. 28 slew misses are left, most of them on the scan enable into
the CORDIC's cloned gates, which sit both in the north band and in the south
channel. Pin access takes 7.5 minutes of each routing session.

.. list-table:: Flow mode, worst of SS and FF
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold
     - cells added
   * - placed (earlier run)
     - -74.4 ps
     - -433.9 ps
     - +30.6 ps
     -
   * - tree, before repair
     - -317.9 ps
     - -98,557 ps
     - -168.3 ps
     - 196 gate clones, 65 delay buffers
   * - tree, after repair
     - -301.0 ps (a lane port, now left out)
     - -65,752 ps
     - +7.7 ps
     - 3,181 hold buffers, 46 buffers
   * - global route, before repair
     - -71.2 ps
     - -6,452 ps
     - +1.1 ps
     -
   * - global route, after repair
     - -22.6 ps
     - -68.5 ps
     - +16.0 ps
     - 162 hold buffers, 258 buffers

Insertion
---------

``top_report_final.tcl`` reads one mode at one corner per session, as
sign-off does. Until the routed database is done we ran it on the global
route database with the router's parasitics (``make top-timing-final`` reads
the extracted SPEF instead). The latest arrival at each lane's clock pin,
from the top's port, in ps:

.. list-table::
   :header-rows: 1

   * - lane
     - func_a SS
     - func_b SS
     - func_a FF
     - func_b FF
   * - 0
     - 128.2
     - 126.0
     - 80.4
     - 78.1
   * - 1
     - 128.3
     - 126.1
     - 80.4
     - 78.1
   * - 2
     - 127.0
     - 126.3
     - 79.3
     - 78.2
   * - 3
     - 127.0
     - 126.2
     - 79.3
     - 78.1
   * - 4
     - 124.3
     - 127.0
     - 77.4
     - 79.0
   * - 5
     - 124.3
     - 127.3
     - 77.4
     - 79.3
   * - 6
     - 124.4
     - 125.5
     - 77.5
     - 77.7
   * - 7
     - 124.4
     - 123.9
     - 77.5
     - 76.2
   * - spread
     - 3.9
     - 3.4
     - 3.1
     - 3.1

At the placement estimate the spread was 0.5 ps; the routes add the rest.
The two modes differ by at most 3.0 ps at any lane (lane 5 at SS). With the
lane's own 245 to 273 ps from its pin at SS, a lane register sees 369 to
402 ps, against the specification's 600 ps, and the trunk takes 128 ps of its
170 ps budget.

clk_core in the same reports, from its port, over registers, clock gates and
SRAMs:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest
     - skew, report_clock_latency
     - limit
   * - SS
     - 349.3 ps
     - 605.1 ps
     - 255.8 ps
     - 350 ps, 80 ps
   * - FF
     - 219.4 ps
     - 401.9 ps
     - 182.5 ps
     -

Both limits are missed, for the reasons above. In the signed-off modes the
worst setup paths at SS are the packet outputs (``pkt_out_valid`` -510.1 ps,
``pkt_in_ready`` -463.5 ps), whose budget counts from the mean arrival of the
core registers while their launching registers sit on the late branches, and
the lane-port artefacts (``lane2_frw_word[2]`` -315.3 ps). The worst hold is
the lane-port artefact at ``lane1_smp_valid`` (-357.6 ps at SS, -261.3 ps at
FF). The result captures into the receivers, bounded by 445 ps, miss by up to
9.9 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - what it showed
     - time
   * - top-cts-1
     - clock tree
     - trunks balanced, core tree 313.6 to 661.7 ps; stopped in repair
     - 4 min to repair
   * - top-cts-2
     - clock tree
     - gate clones; lane-port hold artefact; stopped in hold repair
     - 6 min to hold repair
   * - top-cts-3
     - clock tree
     - complete, 3,181 hold buffers
     - 7 min 42 s
   * - top-grt-1
     - global route
     - overflow loop with 2,087 double-spaced clock nets; stopped at pass 14
     - 19 min, stopped
   * - top-grt-2
     - global route
     - same with the rules removed, 15% on every layer: 703 overflow after 5
       passes, all in the north band between the middle SRAM pairs; stopped
     -
   * - top-grt-3
     - global route
     - full capacity on M2, M4 and M6, no overflow after 4 passes; repair to
       -22.6 ps
     - 17 min 30 s, 7 min 30 s of it pin access
   * - top-route-1
     - detailed route
     - 26,896 violations after the first pass, M2 to M4 most (eolKeepOut
       7,095 on M2, shorts 4,096 on M2), 8,770 after the second, 7,621 after the third
     - about 26 min a pass, still running at the deadline

Detailed route
--------------

The router's first pass took 26 minutes at 6 threads and 17 GB and left
26,896 violations, nearly all on M2 to M4 (end-of-line keep-out, shorts and
spacing), where the north band's centre and the south channel are crowded::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Short                0      1   4096    118    948     17   1285
   eolKeepOut           0      0   7095      0   1523      0   2134
   Metal Spacing      782      0    828      0   1299      0    603

The second pass, about as long, brought them to 8,770 and the third to
7,621; the fourth was under way (5,027 at 60%) when this was written. The lane began at
6,353 and routed clean in 18 minutes, so this count is
high, and it follows the same crowding that global routing met at full
horizontal capacity. A run that does not come down within a few passes should
go back to a derating of 5 to 10% on M2 and M3 with a placement that leaves
the band's centre less dense, rather than be run to its end.

Not checked
-----------

Detailed routing had not finished at the deadline, so fill, extraction, the
final netlist, the GDS and the extracted per-mode timing were not run on this
top. ``top_final.tcl`` and the GDS rule were run on the global route database
(fill, DEF, netlist, and the ORFS merge with the lane's GDS, which ended with
no orphan cells), and ``top_report_final.tcl`` on the placed and global route
databases, so the scripts run, but their figures on a routed top are open.
The shift mode was not reported, because the routed lane's views hold no
shift view. Sign-off was not run. The lane abstract inside this placed top
comes from the placed lane, whose obstructions start 1.08 um inside its edge
where the routed lane's start at 0.181 um, so a top routed on it can meet
lane wiring in the merged GDS. A top placed from the routed lane's views does
not have this.
