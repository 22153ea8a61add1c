Own checks on the routed design: flat timing, clock insertion and layout targets
================================================================================

Three more of the project's own checks cover the targets that sign-off does not
measure on the routed design. ``make flat-timing`` times ``courser_tfe`` flat,
with each of the eight lanes read as the routed lane netlist. ``make
clock-check`` takes the lane clock and clk_core insertion from the same
sessions. ``make layout-check`` reads the final databases for the SLVT share,
the lane utilization, the channels between lanes and the use of M7. Every
target first runs its script on a bad input from ``tests/cases/``, which must
fail for the expected reason, and then on the design. The checkers print
``FAIL`` lines and exit with 1 for a missed target. A missing input, a session
that stops, a SPEF that names objects missing from the netlist, or a result
line that can't be read gives an ``ERROR`` line and exit status 2 instead. make
stops with an error in both cases.

The routed top did not exist yet when the checks were written, so they ran on
stand-ins: the routed lane (``build/tfe_lane/6_final.{odb,v,spef}``) and a
placed top (``3_place.odb`` of a trial build), whose netlist was written
without taps by ``write_verilog -remove_cells``. The placed top has neither a
clock tree nor parasitics. **The figures below are therefore development
figures and not results**, except where a figure belongs to the lane alone. The
flat sessions ran with ``FLAT_TOP_SPEF=none``, which marks every result line
``ESTIMATE: no top parasitics``. By default the targets read the top's
``6_final`` files and need its SPEF.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - inputs (make variables, defaults)
     - bad input
   * - ``flat-timing``
     - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_LANE_NETLIST``,
       ``FLAT_LANE_SPEF`` (``build/courser_tfe/6_final.{v,spef}``,
       ``build/tfe_lane/6_final.{v,spef}``), ``FLAT_SDC``
     - ``flat_tight_core.sdc``, 600 ps of setup uncertainty on clk_core
   * - ``clock-check``
     - the same, sessions shared with ``flat-timing``
     - ``flat_clock_damage.tcl``, lane 3's clk_b clock gate set to 150 ps
   * - ``layout-check``
     - ``LAYOUT_TOP_ODB``, ``LAYOUT_LANE_ODB``
       (``build/courser_tfe/6_final.odb``, ``build/tfe_lane/6_final.odb``)
     - ``layout_lane_damage.tcl`` and ``layout_top_damage.tcl``

For the stand-ins we ran::

   make flat-timing clock-check FLAT_TOP_NETLIST=build/checks/dev/3_place.v FLAT_TOP_SPEF=none \
     FLAT_LANE_NETLIST=<routed lane>/6_final.v FLAT_LANE_SPEF=<routed lane>/6_final.spef
   make layout-check LAYOUT_TOP_ODB=<placed top>/3_place.odb LAYOUT_LANE_ODB=<routed lane>/6_final.odb

Flat timing
-----------

``scripts/flat_timing.tcl`` is one OpenSTA session (``sta``, one thread) for
one mode and one corner. It reads the corner's LVT, RVT and SLVT NLDM
libraries and the SRAM's view as the top's stages do, links the top netlist
over the lane netlist, reads the lane's SPEF once per instance
(``read_spef -path u_laneK``) and the top's SPEF, and then the top's SDC with
propagated clocks. The SDC's 5% OCV derate is set again in the script. Only one
corner is loaded in a session, because with several a generated clock's
latency mixes them. The make rule runs the six sessions (func_a, func_b and
shift at SS and FF) two at a time, and ``scripts/flat_check.tcl`` prints worst
slack and TNS for each and fails on any negative slack.

Two things had to be decided for the flat view, and both are in the script.

* OpenSTA passes no rising edge through a clock gate whose enable is held at
  1. With ``test_mode`` held at 0 the core's clk_core gate is such a gate, so
  the SDC's own measure of the mean clock arrival at the port registers found
  no clk_core register, and the packet ports lost their reference pin. The
  first sessions read the packet input delays from the ideal edge and showed
  hold at -1178 ps on ``pkt_in_data``. The script now keeps ``test_mode`` (and
  ``scan_en`` in shift) free while the SDC is read, as the top's own timing
  report frees it afterwards, and leaves ``test_mode`` untimed.
* The top's SDC bounds every crossing through a lane pin at 445 ps, its share
  of one clk_a period, and the lane's SDC bounds its own part at 444 ps. Read
  flat, one path covers both parts, so the script bounds the result, update,
  select and reset crossings through the lane pins at 889 ps, and gives each
  lane's mux interlock the lane's own 444 ps bound. Without them the interlock
  paths were timed between clk_b and clk_a (-157.8 ps) and the select crossing
  from the register file against 445 ps (-81.6 ps).

Self-test: with clk_core tightened, func_a at SS fails with a setup slack of
-846.3 ps against -276.3 ps on the same stand-in. Because the placed top fails
anyway, the self-test only shows that the tightened clock is seen. It becomes
a clean pass-and-fail pair on a routed top that meets timing.

Development figures (placed top, no top parasitics, ESTIMATE):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS (ps)
     - hold WNS, TNS (ps)
     - worst setup and hold inside the lanes (ps)
     - session
   * - func_a, SS
     - -276.3, -36904.3
     - -379.9, -70003.2
     - 2.3, 38.7
     - 210 s
   * - func_b, SS
     - -276.3, -36904.3
     - -379.9, -70003.2
     - 267.7, 38.7
     - 190 s
   * - shift, SS
     - 323.8, 0
     - -487.4, -175255.0
     - 1042.0, hidden
     - 173 s
   * - func_a, FF
     - 49.8, 0
     - -145.6, -26085.7
     - 243.6, 12.8
     - 182 s
   * - func_b, FF
     - 49.8, 0
     - -145.6, -26085.7
     - 451.8, 12.8
     - 182 s
   * - shift, FF
     - 382.2, 0
     - -188.1, -79712.5
     - 1621.7, hidden
     - 185 s

In shift the lanes' scan_clk endpoints share a path group with the top's, so
their worst hold is hidden behind the top's misses. Every failing path is on
clk_core or scan_clk in the top, whose registers hang straight on the test
clock mux's OR2 (963 ps at SS) in the placed top.
Inside the lanes the flat sessions agree with the routed lane timed alone
(func_a at SS +2.3 ps setup, at FF +12.8 ps hold). A session takes about
3.5 minutes on one thread, of which about 140 s go to reading the libraries,
netlists, parasitics and SDC. The target takes 13 minutes with its self-test,
and ``clock-check`` 4 minutes when it can reuse the sessions.

Clock insertion
---------------

The func_a and func_b sessions also write every lane register's clock arrival
and clk_core's arrival at the top's registers and SRAM clock pins. An arrival
is the mean of the early and late arrival, so the OCV derate drops out. The
lane's four mux flops run on the raw sample clocks and are left out, and
clock gates are not sinks. Each lane's insertion is given twice: from the
lane pin (taken at its first load inside the lane) and from the top's clk_a or
clk_b port, which includes the trunk. The 600 ps, 80 ps and 40 ps limits are
judged on the port figure at SS. For the two modes' 40 ps the check compares
the mean of the register arrivals and prints the difference of the maxima
next to it. FF is printed but not judged. The SDCs set no
``set_max_transition -clock_path``, so no clock-pin slew is checked, and the
check says so. It fails if an SDC ever sets one.

Self-test: with lane 3's clk_b gate slowed, the check fails with
``FAIL lane 3 mean insertion differs by 134.3 ps between the modes, limit 40 ps``
and leaves the other lanes at 1.8 ps.

Development figures at SS (no top tree or parasitics, ESTIMATE). All eight
lanes read alike, because the placed top joins the ports to the lane pins
without buffers or wire:

.. list-table::
   :header-rows: 1

   * - figure
     - func_a
     - func_b
     - limit
   * - lane insertion from the lane pin, min, mean, max
     - 248.9, 265.2, 277.3 ps
     - 250.7, 267.0, 279.1 ps
     -
   * - lane insertion from the port, min, mean, max
     - 265.1, 281.4, 293.5 ps
     - 266.9, 283.2, 295.3 ps
     - 600 ps
   * - lane skew
     - 28.4 ps
     - 28.4 ps
     - 80 ps
   * - modes' difference of mean (of max)
     - 1.8 (1.8) ps
     -
     - 40 ps
   * - clk_core to 8,815 sinks, min, mean, max
     - 840.5, 966.5, 1125.6 ps
     - the same
     - 350 ps, skew 80 ps

The lane figures hold the routed lane's own tree, 265 ps mean behind the pin
against the 365 ps that the budget leaves for mux and tree. clk_core fails
because the placed top has no tree yet.

A later stand-in
~~~~~~~~~~~~~~~~

Once a trial build of the top had its clock tree (``4_cts.odb``, 06:56), we ran
the six flat sessions on its netlist as well, still without top parasitics.
They give a first view of what the checks will see on the routed top:

.. list-table::
   :header-rows: 1

   * - figure (ESTIMATE, SS)
     - func_a
     - func_b
     - limit
   * - setup WNS, whole design and lanes (ps)
     - 2.3, 2.3
     - 42.9, 267.0
     - 0
   * - hold WNS, whole design and lanes (ps)
     - -49.0, 38.7
     - -49.0, 38.7
     - 0
   * - lane insertion from the port, min, mean, max (ps)
     - 296.2, 312.5, 324.6
     - 297.9, 314.2, 326.3
     - 600
   * - modes' difference of mean (ps)
     - 1.7
     -
     - 40
   * - clk_core insertion, min, mean, max, skew (ps)
     - 280.7, 350.3, 423.0, 142.3
     - the same
     - 350, skew 80

The hold misses are clk_core paths from the result receivers to the
estimator's event registers, clocked 128 ps apart (for example
``g_lane[7].u_receiver.power[16]`` to ``u_estimator.event_power[16]``,
-49.0 ps at SS and -40.3 ps at FF). The trunk adds the same 56 ps from port
to lane pin in every lane, since without parasitics its wires have no delay. The
lanes' clocks stay well inside their limits, while clk_core misses both of
its own.

To try the hierarchical read of the top's parasitics we also wrote an
estimated SPEF of that top from its placement (``estimate_parasitics
-placement -spef_file``) and ran func_a and func_b at SS with it. The eight
lane copies read without a warning, but OpenSTA could not place 498 nodes of
the top's SPEF, on 21 nets. The trunk buffers carry the names of
their output nets (``clk_a_trunk_2_3`` drives the net ``clk_a_trunk_2_3``), so
a node such as ``clk_a_trunk_2_3:1`` reads as pin ``1`` of the buffer and is
dropped, together with the trunk wires behind it. Every lane then shows the
same insertion again (314.5 ps mean from the clk_a port). OpenSTA only warns
about this, so a session whose log shows such a warning now fails with exit
status 2. The trunk buffers should be named apart from their nets before the
top's SPEF is written.

Layout targets
--------------

``scripts/layout_check.tcl`` reads both final databases with odb queries. It
counts standard cells without fill, taps and decaps, which carry no logic and
have no Vt to choose, and the same cells give the lane's cell area. The SLVT
share is judged for the lane, for the top's own cells and for the whole
design (the top and eight lanes) against 35%. Utilization is the lane's cell
area over its core area, planned at 58% and failed above 60%. Channels are
the gaps between the outlines of neighbouring lane instances, at most 10 um.
M7 use is the routed length of M7 signal wires plus the length of the tracks
that the M7 supply straps cover, over the length of all M7 tracks across the
outline, at most two thirds. The reserve is the set of full-height M7 routing
blockages that the floorplan leaves, and no wire of any net may lie in one.
A top without any routed signal net fails the M7 use, because it can't be
measured there.

Self-test: the damaged lane (core cut by a tenth, four in ten cells swapped to
SLVT) and top (lane 5 moved to 10.5 um from lane 4, half the top's cells
swapped to SLVT, one net routed up a reserve stripe, M7 wires on three
quarters of the tracks) fail every rule::

   FAIL slvt: lane 12245 of 21734 cells, 56.3 %, limit 35 %
   FAIL utilization: lane 2700.7 um2 of cells in a core of 30.94 x 125.39 um, 69.6 %, planned 58 %, limit 60 %
   FAIL channel: u_lane4 to u_lane5 10.500 um, limit 10 um
   FAIL m7_use: signal 763561 um and straps 100412 um of 1017373 um of tracks (4932 tracks), 84.9 %, limit 66.7 %
   FAIL m7_reserve: 26 stripes, 4.1 um wide, wires of 2 nets in it: clk_core scan_en

On the stand-ins (about 15 seconds):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - SLVT, lane
     - 5,920 of 21,734 cells, 27.2%
     - 35%
   * - SLVT, top's own (placed)
     - 5,548 of 44,054 cells, 12.6%
     - 35%
   * - SLVT, whole design
     - 52,908 of 217,926 cells, 24.3%
     - 35%
   * - lane utilization
     - 2,700.7 um2 in 30.94 x 139.32 um, **62.6%**
     - 60%
   * - channels between lanes
     - 5.490 um, all seven
     - 10 um
   * - M7 use
     - fails, no routed signal net (straps alone 9.9% of 4,932 tracks)
     - 66.7%
   * - M7 reserve
     - 26 stripes of 4.1 um, empty
     - no wire

The lane's utilization is a figure of the routed lane itself, so it stands as a
result. The same count gives 58.3% on the placed lane (19,616 cells,
2,511.4 um2) and 62.5% after the clock tree and its repairs (21,658 cells,
2,693.2 um2), so the tree's buffers and the hold buffers added 182 um2 and
took the lane over the limit.

Not checked yet
---------------

Nothing here has run on the routed top. Until it exists the flat timing and
clk_core figures are estimates, the trunks' wires are not in the lane
insertion, and M7 signal use is unmeasured. The self-test of flat timing
can't show a pass turning into a fail, since the stand-in fails on its own.
Note that every port budget of the top in these sessions counts from the mean
clock arrival that the SDC measures in the same session.
