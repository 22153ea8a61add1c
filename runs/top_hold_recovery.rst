Top hold recovery: scan hops and leakage
========================================

The top's 40 scan chains run through 8,808 hops, each from one SDFHx1's QN
to the next one's SI. Release 1.0 carried 5,856 hold buffers on those hops
(592.0 um2 of 6,294 hold buffers in all, run size-count-2), so most hops
held one HB4xp67. The chains already follow placement, and the buffers came
from the margin that the pre-route hold repair asked. This pass set that
margin from measured figures, added a post-route hold repair for the few
hops that then fall short, and moved SLVT data cells with setup to spare to
LVT. The runs are top-cts-22 to size-count-4 in ``runs/runs.csv``.

Cause
-----

The flow's tree and global-route stages repaired hold to 16 ps beyond the
constraints' 10 ps of uncertainty, 26 ps in all. A hop between two
neighbours has little skew to absorb, and an SDFHx1's clock-to-output at FF
falls short of that: without their buffers, 1.0's hops read a median of
+12.7 ps in the tree's estimate (quartiles +5.5 and +19.1 ps), so most took
a delay cell.

We timed 1.0's databases as the flow's own sessions see them
(``top_corners.tcl`` and ``read_flow_constraints``, flow mode): the tree's
database with placement parasitics (run top-cts-22), the global-route
database with its router parasitics (top-grt-16), and the final database
with ``6_final.spef`` at FF alone. For each endpoint whose data path has
the same cells in both databases, the spread is the estimate's hold slack
minus the extracted one, so a positive figure is an estimate that was too
kind. On the ``clk_core`` paths:

.. list-table::
   :header-rows: 1

   * - group
     - estimate
     - endpoints
     - mean (ps)
     - 95th percentile (ps)
     - 99th percentile (ps)
     - largest (ps)
   * - hops without a hold buffer
     - tree
     - 2,742
     - -1.2
     - +2.1
     - +12.4
     - +24.7
   * - hops without a hold buffer
     - global route
     - 2,819
     - -0.5
     - +2.6
     - +5.0
     - +11.3
   * - hops with a hold buffer
     - tree
     - 5,700
     - -0.4
     - +6.3
     - +9.9
     - +49.5
   * - hops with a hold buffer
     - global route
     - 5,966
     - 0.0
     - +5.3
     - +8.5
     - +14.1
   * - other paths
     - tree
     - 4,956
     - -0.2
     - +6.4
     - +11.2
     - +31.0
   * - other paths
     - global route
     - 5,804
     - -0.9
     - +5.7
     - +9.1
     - +16.1

So the estimate is on average right, and the 16 ps asked at the hops was
almost all margin beyond the spread. With the hop buffers taken out of the
tree's database (top-cts-22), 5,647 hops read under 16 ps, 3,305 under 9 ps
and 928 under 0 ps in the tree's estimate.

Margins
-------

A hop is timed the same way in the flow's session and in flat timing, since
both launch and capture registers are the top's own. The worst hop of 1.0,
``u_regfile.g_matrix[14].entry[25]$_DFF_P_/SI``, read +10.45 ps in the
flow's extracted session and +10.4 ps in flat timing (shift at FF,
checks-flat-18). Flat timing asks 5 ps, so the hops need 6 ps after routing.
The port paths keep the ECO's 10 ps target, which exists because flat
timing picks their reference register at each corner alone.

The pre-route margin for the hops is that target plus the spread at the
95th percentile, rounded up: 6 + 3 = 9 ps at the tree and at global route.
For every other path the old 16 ps is the 10 ps target plus 6 ps of spread,
and stays. Both stages repair the other paths first with the hops excluded
(``set_false_path -hold`` to the hops' SI pins, ``scan_hop_pins`` in
``top_corners.tcl``), take the exception off with ``unset_path_exceptions``,
and repair the hops at 9 ps.

The aim comes from the tree's trial count (top-cts-23): 3,411 hops were
under 9 ps there and took a delay cell, 298 hops read between 9 and 10 ps.
Applied to the tree's hop slacks, the spreads above predict 18 (global-route
spread) to 63 (tree spread) hops under 6 ps after routing, for the
post-route repair.

Post-route hold repair
----------------------

The first ECO that buffered and routed on the routed top (top-eco-1) had its
detailed route take up every net: 2,101,989 violations after the first
pass. That session extracted parasitics before its edits. Extraction orders
every wire of the database it runs on: on 1.0's routed database, all 53,807
routed nets were rewritten, from 2,778,329 wire entries to 521,293
(top-eco-15), which is also how top-eco-3 lost the router's 98,776 patches.
We did not repeat that route, but the rewrite explains it: the router found
the rewritten wires of untouched nets full of violations and took them up.
Incremental global route did not take up other nets: in the same test,
with or without ``-allow_congestion`` and the flow's layer adjustments,
only the 14 changed nets were left without wire before detailed route.

``flow/scripts/top_eco_buffers.tcl`` is the last session of the ECO. It
reads the SPEF that ``top_extract.tcl`` wrote in its own session, finds the
endpoints under their target (hops 6 ps, the rest 10 ps), and puts an HB
delay cell in front of each pin with ``insert_buffer -load_pins``, the
smallest of HB1xp67 to HB4xp67 that reaches the target without taking the
pin's setup under 10 ps. Routed cells are locked while the new ones are
legalized. The wires of the changed nets alone are destroyed, then
``global_route -end_incremental -allow_congestion`` and ``detailed_route``.
Should the router stop on a pin without an access point (DRT-1231), that
net's wire is destroyed too and the route runs again. The database is
written before a fresh extraction gives the timing after routing.

No hop has its capture clock well after its launch: at FF the capture
latency is at most 29.7 ps after the arrival at the launching QN
(``u_estimator.u_history.hist_data[42]``), which one or two delay cells
cover. So no lockup latch and no reordered hop was used.

Leakage
-------

``flow/scripts/top_eco_leakage.tcl`` runs after the clock-gate swaps. Every
SLVT data cell with 10 ps of setup at its outputs goes to LVT at once, and
the swapped cells on any path that then falls under 10 ps of setup or under
the hold target go back, until no path does. Clock gates and every cell
that drives a clock net or a clock pin are left out, since the core tree is
SLVT to meet its 350 ps insertion. On 1.0's ECO database (top-eco-16) 3,614
of the 4,732 SLVT cells were candidates, 1,281 went back in the first round
and one in the second, and 2,332 stayed in LVT. Worst setup in the flow's
session went from +14.9 to +11.0 ps, worst hold stayed +7.8 ps.

Leakage is the Liberty cell leakage at TT, averaged over each cell's states
and summed over the top's standard cells (the lanes and SRAMs not counted).
OpenROAD's ``report_power`` crashed in ``Power::findActivity`` on this
database, so the figure comes from the libraries directly.

Trial
-----

The trial reran the top from 1.0's placement and 1.0's lane: ``make
top-route`` from 20:32 UTC, then ``make top-final``, beside another job's
route of the top. The tree took 9 minutes (top-cts-23) and global route 32
(top-grt-17), with overflow 0. Detailed route read 24,519 violations after
the first pass, 4,725 after the second, 151 after the fourth and 0 after the
tenth, in 110 minutes at 12 threads (top-route-15, 1.0: 66 minutes
unloaded), with 467,933 um of wire and 591,686 vias.

On the routed database the flow's session read 14 hops under 6 ps at FF
(worst -0.6 ps at ``u_regfile.g_matrix[27].entry[25]$_DFF_P_/SI``) and 172
under 10 ps, inside the 18 to 63 that the tree's count predicted. The ECO's
threshold-voltage sessions then mended all 14: the rule-based hold swaps
took nine cells one flavour slower and the verified swaps seven launching
flops from LVT to RVT, each adding about 10 ps at its hop. One port path
was left, the head of a top chain (``scan_in[32]`` to
``u_regfile.g_matrix[18].entry[31]$_DFF_P_/SI``, -1.2 ps after the swaps),
which took the one delay cell that the post-route repair inserted.

The clock-gate session found one gate whose far registers read 67.0 ps of
clock-pin slew at TT (``u_regfile.g_matrix[3].u_gate.u_icg``, limit 60 ps,
56.6 ps on 1.0's route). The gate is an SLVT ICGx8DC with no faster twin,
and the gate and its 16 registers stand where they stood at 1.0. Its net
carried 1.7 fF more wire (20.8 against 19.1 fF), so the difference is in
the route. We stopped the first ``make top-final`` in its hold-buffer
session, gave such nets double width and spacing in the clock-gate session
(``create_ndr``, ``assign_ndr``), and let the hold-buffer session route them
again with the changed nets. ``make top-final`` then ran again from 23:24
UTC.

The second run of the hold-buffer session put one delay cell on the chain
head and took up the wires of the two changed nets and the widened clock
net, and incremental global route left those three alone without wire. The
detailed route, in incremental mode at 12 threads, spent 20 minutes on pin
access and read 1,395 violations after its first pass (top-eco-18). These
were not examined. The likely source is the widened net's new spacing
against routed neighbours, which the incremental passes keep. We stopped it
in its second pass at 00:20 UTC for lack of time, so neither the post-route
delay cell nor the wide clock net reached a database.

To judge the rest, we ran the final stage by hand on the ECO's database
before that session (``5_3_eco_leakage.odb``: every swap, top-route-15's
wires, run top-final-16), and the checks on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (size-count-2, checks-flat-18, checks-layout-15)
     - trial (top-final-16)
   * - hold buffers at the tree
     - 5,985 (hops 5,663, shared 142)
     - 3,727 (hops 3,411)
   * - hold buffers after global route and in the final
     - 6,294 (hops 5,856, shared 174)
     - 4,155 (hops 3,701)
   * - hold-buffer area
     - 631.9 um2
     - 409.9 um2
   * - top standard cells (taps, fill aside)
     - 50,398, 8,097.3 um2
     - 48,240, 7,873.6 um2
   * - SLVT share, top and whole design
     - 9.4%, 23.5%
     - 5.1%, 22.7% (checks-layout-16)
   * - top leakage at TT, Liberty sum
     - 199.6 uW
     - 171.7 uW
   * - flat setup, SS / TT / FF (every mode's worst)
     - +11.2 / (not recorded) / (not recorded)
     - +11.2 / +133.3 / +182.8
   * - flat hold, SS / TT / FF
     - +39.8 / +23.9 / +10.4
     - +23.3 / +14.7 / +6.1
   * - clk_core insertion at SS, skew
     - 345.9 ps, 33.4 ps
     - 351.0 ps, 40.9 ps (checks-clock-15)
   * - route violations
     - 0
     - 0 (top-route-15)

Flat timing (checks-flat-19) meets every target. Per mode at SS the setup
figures are +11.2 (func_a), +11.2 (func_b) and +24.2 ps (shift). The worst
hold, +6.1 ps at FF in every mode, is a hop
(``u_estimator.u_hist2.read_data[41]$_DFF_P_/SI``), as the 6 ps hop target
intends. Sign-off's timing group (top-signoff-19) passed corners,
parasitics and electrical and left slack open on the eight tool rows of
``signoff/pending`` alone: the same 2,088 lane inputs miss hold in every
function session (-223.6 ps at worst in func_a at SS against the row's
-220.1 ps), and the same 296 and 31 outputs miss setup at SS and TT
(-200.5 and -50.6 ps against -193.4 and -43.7 ps), which flat timing times
with +243.9 ps and more.

What failed or went unchecked
-----------------------------

- clk_core reaches its latest register at 351.0 ps at SS (checks-clock-15),
  1.0 ps over the specification's 350 ps, where 1.0 read 345.9 ps. The tree
  stage ran again on a placement with fewer hold buffers and built a
  different tree, whose latest registers are register-file entries behind
  their clock gates (``u_regfile.g_matrix[4].entry[12]$_DFF_P_`` and its
  kin in the flow's session). This misses a target of the release and must
  be closed before the margins are taken.
- The clock-pin slew of 67.0 ps at TT at the far registers of
  ``u_regfile.g_matrix[3].u_gate.u_icg`` stands in top-final-16. Sign-off's
  clocks, sdc, constrained and exceptions checks had not reported after 42
  minutes, when we stopped the run, so sign-off has not judged it.
- The post-route hold repair has not completed on the trial. Its first
  session (top-eco-17) needed one delay cell, and every hop was mended by
  the threshold-voltage sessions. The incremental route of that one cell
  was not seen to finish, in 1.0's test (top-eco-15) or in the trial.
- In top-final-16 the port path ``scan_in[32]`` to its chain head is left
  at -1.2 ps of hold in the flow's session. Flat timing counts that port
  from the top's own registers and reads no hold under +6.1 ps.
- No GDS was streamed from top-final-16, and DRC and LVS were not run.
