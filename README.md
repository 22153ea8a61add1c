# courser-tfe

courser-tfe is the eight-lane timing and frequency estimator of a coherent DSP,
implemented in ASAP7. Each of the eight lane partitions (`tfe_lane`, hardened once
and placed eight times) takes one digital subcarrier, 16 samples per cycle at a
1.125 GHz lane clock, and turns every 256 cycles into a timing tone and a power
figure. The top (`courser_tfe`) brings the results into the 1.0 GHz core clock,
converts each tone to a phase with a pipelined CORDIC, keeps 256 blocks of
history per subcarrier in eight 256x64 SRAMs, fits common delay, drift and
dispersion skew across the lanes, and returns a 32-bit delay-and-rate word to
each lane's Farrow resampler. The design is closed in three modes: `func_a`
(all lanes on clk_a), `func_b` (all on clk_b) and `shift` (scan shift).

![routed top](runs/courser_tfe_routed.png) ![routed lane](runs/tfe_lane_routed.png)

The routed top (run top-final-15, the release build) over its cell density: eight lane columns along
the south edge, four facing SRAM pairs and the core logic in the north band.
Red marks the clk_a and clk_b trunks in the south channel, green the scan_clk
trunk and its branch, purple the core clock tree above its leaves. Beside it,
the routed lane (34.236 x 146.340 um).

## Main: result intake, window lengths and route checks

Main (from `2615b60` on) mends three faults of the 1.1 RTL, which has the same RTL
as release 1.0, and makes three of the flow's checks as strong as this
README says. The design review (F1 to F4) gives each failing case.

- No result waits for a recompute or a lane clear any more. The estimator
  takes a result in every eighth core cycle whatever the fit is doing. A
  lane clear takes the lane out of theta with one event of the fit's own,
  and a recompute after a `COMMIT` is eight such events, one per lane, all
  in window slots that no result uses. A `COMMIT` with the matrix clean
  changes nothing. Before the mend, `COMMIT`s or one lane's resets close
  together made receivers overrun and drop results on every lane, and a
  word could reach the pins 186 ns after its block.
- `WINDOW` accepts only N = 1, 2, 4, ..., 256, the lengths at which the
  fit is exact for a phase common to every lane, and answers status 3 to
  the others. The specification (Fit matrix) bounds the word against the
  exact least-squares fit at every accepted N.
- Every detailed-route stage of both levels fails when the router's final
  report lists a violation. At the top the router stops after 30 passes
  and a route-repair session routes the nets of what is left again
  (`flow/scripts/top_route_repair.tcl`, also used after the hold buffers),
  so the stage's report is judged after the repair. The gate V1 report
  reads the shipped database (`6_final.odb`), and `make signoff` fails
  when sign-off reports a failing endpoint under the eight `tool:` rows'
  items that is not one of the lane ports that the rows name (`make
  tool-rows-check`).

The bench has four new tests (`commit_burst`, `clear_storm`,
`clear_latency`, `window_exact`), chained into three of its twelve runs.
Each fails on the old RTL and passes on main's, at `TIMING_BITS` 6 and 7;
the worst word latency they see is 114.7 ns against 160 ns. At
`TIMING_BITS` other than 6 the bench skips its golden-vector comparison
and says so, since the vectors are written for 6.

Every ECO step of the flow is rule-based and runs in the build, so no
script or patch of an earlier ECO is tied to the old layout. CI passed all
15 steps on `314204b` (ci-32, 1075 s), among them the bench with the new
tests, coverage and mutants at both levels, and the two new self-tests.

Status, on main at the commit of this README: the lane's RTL and layout
did not change, and the lane signs off with main's bench (**SIGNOFF
PASS**, lane-signoff-14, figures equal to lane-signoff-13); its scan
chains and clock mux pass (lane-checks-11). The top has no layout of
main's RTL yet that is routed clean. A trial on main's checkout placed it,
built its trees and routed it globally with no overflow (top-place-13,
top-grt-34); detailed route left one M2 short, in a spot of 60 cells of
the history's row-pointer logic in 4 x 3 um (top-route-25), and the route
repair has not cleared it so far (top-route-26 to top-route-28). Nothing
after the route (ECO, final stage, GDS, sign-off, own checks, power) has
run on a top of main's RTL, so the top is not signed off, and the tables
below are those of the 1.1 build, which has the old RTL. The release
build (`RECORD=1 make signoff` on a clean clone) was started twice and
stopped (make-signoff-5). Record: `runs/intake_repair.rst`.

## Toward release 1.1

Release 1.1 is not released. Release 1.0 (`2cf9314`) stays the released
state and builds from its commit.

The release build of 1.1, `RECORD=1 make signoff` on a clean clone of
`670c747` with an empty `build/` and an empty `HOME` (make-signoff-4),
rebuilt both levels and ran every step. The lane signs off (**SIGNOFF
PASS**, lane-signoff-13), its netlist and DEF equal byte for byte to the
earlier release build's lane. The top's stages up to the ECO's leakage swaps
equal the trial of main byte for byte, and its detailed route ended with 0
violations (top-route-23). The ECO's last session then put in its one delay
cell, and its detailed route stopped after 64 passes with 20 violations, 15
of them shorts, on nets that the cell had not changed; the session wrote
that database regardless (top-eco-24), and every later step ran on it.
Sign-off's routing check passed on that top (top-signoff-30), so only the
router's own report shows them; a top with shorts is not released. The
build took 6 h 33 min and ended in MAKE SIGNOFF FAIL on the top's sign-off
alone, which was OPEN on the eight `tool:` rows as at 1.0, every other step
passing.

Main (`9b21d6e`) adds a route-repair session after the hold buffers
(then `flow/scripts/top_eco_reroute.tcl`, now `top_route_repair.tcl`): it takes up the wires of every net
that the router's remaining violations name, routes them again, and fails
the stage if any violation is left after three rounds. On make-signoff-4's
own database it cleared all 20 in one round of three router passes (78, 10,
0), in 35 minutes (top-eco-25). The next release build runs from main with
it. Records: `runs/release_1_1_build.rst` for this pass,
`runs/release_1_1.rst` and `runs/tenth_pass.rst` for the trials before.

Release 1.0 against the 1.1 build (make-signoff-4, `670c747`; its top still
has the 20 routing violations above, which no figure below depends on
beyond the wires of eight nets):

| figure | release 1.0 (make-signoff-2) | 1.1 build (make-signoff-4) | run |
|---|---|---|---|
| lane sign-off | PASS, setup +9.0 ps, hold +13.9 ps | PASS, setup +16.1 ps, hold +8.8 ps | lane-signoff-13 |
| top sign-off | OPEN on the eight `tool:` rows (hold -223.1 ps, output setup -193.4 ps) | OPEN on the same eight rows alone (hold -251.5 ps, output setup -197.3 ps), 28 checks pass; MAKE SIGNOFF FAIL for that alone | top-signoff-30, make-signoff-4 |
| lane cells routed, standard-cell area | 21,916, 2,714.8 um2 | 21,449, 2,676.0 um2 | size-count-11, lane-signoff-13 |
| lane hold buffers, dummy loads | 2,116, 58 | 1,699 (773 from input ports, 636 from logic, 276 on scan hops, 14 other), 0 | size-count-11 |
| top cells routed, standard-cell area | 50,398, 8,098.8 um2 | 48,333, 8,016.4 um2 | size-count-11, top-signoff-30 |
| top hold buffers (on scan hops) | 6,294, 631.9 um2 (5,856) | 4,006, 393.3 um2 (3,614) | size-count-11 |
| top clock gates, tree buffers, balance pads | 633 (442.2 um2), 292, 216 | 913 (638.1 um2), 378, 233 | size-count-11 |
| top dummy loads, scan_en buffers | 64, 7 (a chain of 345 before the trunk) | 0, 150 (a balanced tree and its relay) | size-count-11 |
| top repair buffers | 2,863 | 2,624 | size-count-11 |
| whole block, routed cells | 225,726 | 219,925 | size-count-11 |
| SLVT share lane / top / whole | 27.5 / 9.4 / 23.5% | 9.8 / 5.6 / 8.9% | checks-layout-22 |
| power func_a at TT | 193.6 mW, lane 14.56 mW | 190.1 mW, lane 13.81 mW | top-power-9, lane-power-7 |
| power func_b at TT | 157.5 mW, lane 10.19 mW | 155.8 mW, lane 9.65 mW | top-power-10, lane-power-8 |
| power shift at TT (own script) | 79.8 mW, lane 2.90 mW | 79.0 mW, lane 2.73 mW | top-power-11 |
| leakage at TT, all groups (func_a) | 1.73 mW (lane 67 uW) | 1.46 mW (lane 33.5 uW; SRAMs 1.03 mW) | power-modes-2 |
| static IR, func_a (sign-off), VDD / VSS | 1.746% / 1.794% | 1.658% / 1.703% | top-power-9 |
| flat setup, worst | +11.2 ps (func_a SS); shift +31.4 ps | +10.1 ps (func_a and func_b SS); shift +323.7 ps | checks-flat-34 |
| flat hold, worst | +10.4 ps (FF) | +6.0 ps (func_a FF); samples +15.2 ps at worst (shift FF) | checks-flat-34 |
| clk_core at SS, skew | 312.5 to 345.9 ps, 33.4 ps | 303.3 to 335.5 ps, 32.2 ps | checks-clock-24 |
| lane insertion from the pin at SS, skew, modes apart | 236.9 to 281.2 ps, 41.6 ps, 3.9 ps | 235.8 to 280.5 ps, 42.2 ps, 3.7 ps | checks-clock-24 |
| lane insertion against 1.0's table | | largest move -1.8 ps, limit 5 ps | checks-insertion-4 |
| abstracts against 1.0's | | outline, pins and M7 openings equal | checks-abstract-4 |

![1.1 build, route repaired](runs/courser_tfe_build_1_1.png)

The 1.1 build's top after the route repair (top-final-25), over its cell
density, drawn by `make runs/courser_tfe_build_1_1.png` with `PICTURE_ODB`
set to that database.

Power of release 1.0 at TT by mode (`make power-modes`, power-modes-1).
func_a and func_b are sign-off's power check on the bench's sustained
workloads, the lanes counted at their own func_a or func_b lane run; shift
is our own simulation of the routed netlists shifting random data through
all 40 chains at 200 MHz, with power from the same libraries and
parasitics:

| mode | top total | 8 lanes | top logic | clock network | SRAMs | leakage (all groups) | static IR VDD / VSS | run |
|---|---|---|---|---|---|---|---|---|
| func_a | 193.6 mW | 116.5 mW | 4.86 mW | 9.70 mW | 62.56 mW | 1.73 mW | 1.746% / 1.794% (sign-off) | top-power-6, lane-power-3 |
| func_b | 157.5 mW | 81.5 mW | 3.84 mW | 9.62 mW | 62.56 mW | 1.73 mW | 1.706% / 1.368% (sign-off) | top-power-7, lane-power-4 |
| shift | 79.8 mW | 23.2 mW | 7.98 mW | 3.19 mW | 45.36 mW | 1.70 mW | 0.773% / 0.826% (own script) | top-power-8, top-ir-4 |

The SRAM figures include the 5 mW a macro that the limits add, and all
power figures rest on the kit's SRAM abstract and leave out glitches, so
they are estimates. Our IR script reads func_a at 1.720% / 1.780% (top-ir-3)
against sign-off's 1.746% / 1.794%. The 1.1 build's figures by
mode and group, from the same rule's commands (power-modes-2), are in the
integration notes (Power by mode) and in the table above.

Recovery items, each at its cause, against release 1.0:

| item | change on main | 1.0 | trial or 1.1 build | run |
|---|---|---|---|---|
| lane hold buffers | hold margin 10 ps from the measured spread (was 16), buffers past the margin taken out after the tree | 2,116 a lane | 1,699 (1,403 on the samples, 286 on scan paths, 10 other) | lane-build-14, size-count-9 |
| lane sample inputs | minimum input delay 11 ps, the least delay of the top's port path at FF (11.47 ps) | 0 ps | sign-off reads it; no buffer saved, since flat timing needs the samples as repaired | checks-flat-28, checks-flat-31 |
| lane dummy loads | removed after the tree | 58 | 0 | lane-build-14 |
| lane leakage | post-route ECO: SLVT data cells to LVT where 20 ps of setup stays | SLVT 27.5%, 65.8 uW | SLVT 9.8%, 32.8 uW | lane-build-14, checks-layout-20 |
| lane sign-off | | PASS, setup +9.0, hold +13.9 ps | PASS, setup +16.1, hold +8.8 ps, 13.81 mW, in the release build too | lane-signoff-12, make-signoff-3 |
| lane insertion at the port registers | | table of 1.0 | -1.0 to -1.6 ps from 1.0 in every mode and corner | checks-flat-32 |
| top scan hops | hop margin 9 ps from the measured spread (other paths 16 ps), post-route delay-cell repair | 5,856 hold buffers on hops, 6,294 in all | 3,701 and 4,155; top cells 50,398 to 48,240 | top-cts-23, size-count-4 |
| post-route delay cells | incremental route of the changed nets alone | none | one cell, routed clean in four passes | top-eco-22 |
| top leakage | post-route swap of SLVT data cells to LVT, clock cells excluded | SLVT 9.4%, 199.6 uW | SLVT 5.1%, 171.7 uW | top-eco-18, checks-layout-16 |
| scan_en | balanced tree of 149 buffers in four levels in place of a 345-buffer chain, with a relay from the port buffer | +31.4 ps flat shift setup at SS | +1,385.1 ps; the relay took the root's input from 362.3 ps of slew to under the limit | top-final-20, checks-flat-25, top-grt-32 |
| top dummy loads | removed after the tree, before the balance step | 64 | 0; clk_core 309.6 to 345.1 ps, skew 35.5 ps | checks-clock-18 |
| clk_core insertion | clock-gate groups of at most 12 registers (16 at 1.0); a gate on a branch buffer gets its own pad | latest leaf 268.4 ps after the core mux as built | 255.9 ps, registers 238.8 to 258.9 ps after the balance (250.9 to 272.5 at 1.0); 281 more gates, about 197 um2 | top-cts-35, top-cts-38, top-cts-40 |
| top placement | global placement stops at an overflow of 0.15 | 378,077 um HPWL | 377,985 um on the release build's views (443,512 um without the stop) | top-place-11, top-place-12 |
| register file read port | kept | | | needs a bench change |

What stands open for 1.1:
- No top of 1.1 is released: make-signoff-4's top carries 20 routing
  violations from the hold-buffer session's route. The route repair that
  clears them is on main and was tried on that database (top-eco-25), but
  no release build has run with it. Sign-off on the repaired top ran only
  the checks that a change of wires can move (top-signoff-31): routing,
  DRC on the sampled windows, LVS, clocks, electrical and the rest of
  those passed, and slack was open on the eight `tool:` rows alone.
- The `tool:` rows stand as at 1.0 (see Closed and open); flat timing
  times every one of those ports in every mode and corner (checks-flat-34).
- The clock-gate split costs about 197 um2 of ICGx8DC; smaller gates for
  the 8-register groups were not tried.
- The lanes keep 1,403 of their 1,699 hold buffers on the sample inputs
  (traced back through the input buffers, size-count-9), because flat
  timing counts a sample from a register nearest the mean over all eight
  lanes.
- The register file's second matrix read port (about 1,200 cells) stays:
  sharing the fit's port makes a packet read that meets an event's
  coefficient reads wait or stall the fit, which needs its own specified
  outcome and a bench test.
- CI on main passed 13 steps in 1234 s on `9b21d6e` (ci-27), beside the
  release build's own checks and two sign-off runs, and in 906 s on
  `df596c4` (ci-28).

## Release 1.0

Release 1.0 is commit `2cf9314`. Its figures come from one clean rebuild of
both levels at that commit, `make signoff RECORD=1` on a fresh clone with an
empty `build/` (run make-signoff-2, 4 h 14 min), which built the lane and the
top to GDS, ran `signoff --record` at both levels in that build, every own
check and the hand-off. The run started on a clone of `2e35859`, and the
clone was moved to `2cf9314` before its flat-timing step; the commits
between them change only CI, flat timing's port report and its self-test,
none an input of the build.

What is signed off:
- `tfe_lane`: **SIGNOFF PASS** (lane-signoff-10), with the outline goal of 5,100 um2
  (5,010.1 um2).
- `courser_tfe`: **not signed off.** The command gives **SIGNOFF OPEN**
  (top-signoff-18): every check passes, the outline goal of 72,000 um2 among them
  (71,661.7 um2), except slack, which is open on the eight `tool:` rows of
  `signoff/pending` alone. `make signoff` reports MAKE SIGNOFF FAIL for that
  reason and for no other.

What stands in for each open item:
- The `tool:` rows (the lanes' 2,088 sample and scan inputs in hold, and
  their 264 Farrow and 32 scan outputs in setup, counted by the command from
  the ideal edge) are covered by flat timing, which reads every lane as its
  routed netlist with its parasitics and times each of those ports in every
  mode and corner (checks-flat-18, `make flat-timing`).
- DRC runs on the windows that sign-off samples (152 of the die's 759 windows); the gate V1
  report covers the whole die for the one rule class found at the clock
  gates (`make gate-v1-report`).
- Power by mode: sign-off measures the sustained workload in func_a only.

The hand-off views are rebuilt from the final databases with `make handoff`
(after `make mux-check` and `make flat-timing`, whose results it copies), and
read back as the DSP top would read them; the integration notes describe
them.

RTL freeze is declared at commit `66cb53d`. The RTL last changed in `6479104`;
later RTL changes need a reason from a report, a review or a failing test.

One departure from the architecture's plan, which makes clock cells LVT: the
core clock tree (clk_core's port buffer, the test clock mux, the tree and
the DC clock gates) is SLVT, since in LVT its insertion was 386.0 ps against
the specification's 350 (checks-clock-9); the sample-clock trunks and the
lanes' trees stay LVT.

## Targets and results

Figures from the release build (make-signoff-2, commit `2cf9314`) unless a
run says otherwise. The run table is `runs/runs.csv`, the records
`runs/*.rst` (this pass: `runs/ninth_pass.rst`), and the sign-off record
`runs/signoff.csv`, written by the release's two runs; its rows have since
been rewritten by the 1.1 build's two runs (lane-signoff-13,
top-signoff-30).

| target | specification | measured | run |
|---|---|---|---|
| outline, lane | at most 5,100 um2 (goal) | 5,010.1 um2 | lane-signoff-10 |
| outline, top | at most 72,000 um2 (goal) | 71,661.7 um2 (324.864 x 220.590 um) | top-signoff-18 |
| lane sign-off, all checks | SIGNOFF PASS | PASS | lane-signoff-10 |
| top sign-off, all checks | SIGNOFF PASS | OPEN: every check passes but slack, open on the eight `tool:` rows only | top-signoff-18 (open) |
| block throughput | 256 lane cycles per block | 256.0 | top-signoff-18, bench workload_a |
| last sample to Farrow word | 160 ns | 114.7 ns on clk_a, 120.0 ns on clk_b | bench workload_a (top-signoff-18), workload_b (top-signoff-16) |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +9.0 ps SS, hold +13.9 ps FF | lane-signoff-10 |
| top setup and hold, flat with the lanes' netlists | >= 0 (5 ps margin goal) | every mode and corner met: setup +11.2 ps (func_a SS), +31.4 ps in shift; hold +39.8 ps SS, +23.9 ps TT, +10.4 ps FF | checks-flat-18 |
| the `tool:` rows' ports, flat, each timed in every mode and corner | >= 0 | 2,056 sample inputs, 264 Farrow outputs, 32 lane scan inputs and 32 outputs all timed; worst hold +21.9 ps (a sample input, shift FF), worst setup +33.4 ps (a sample input, func_a SS) | checks-flat-18 |
| top, sign-off's own reading of the lanes' ports | >= 0 | hold down to -223.1 ps on the 2,088 inputs, output setup -193.4 ps on the 296 outputs (func_a SS), counted from the ideal edge | top-signoff-18 (`tool:` rows) |
| lane static IR drop | 0.5% (lane's share) | 0.37% VDD, 0.36% VSS | lane-signoff-10 |
| top static IR drop | 2.5% (top's share) | 1.75% VDD, 1.79% VSS (at u_lane7) | top-signoff-18 |
| power, sustained workload func_a at TT | | 193.6 mW (each lane at the 14.56 mW of its own run) | top-signoff-18 |
| lane insertion from the lane's pins, SS | 600 ps | 236.9 to 281.2 ps (333.9 to 382.0 ps from the top's port), skew 41.6 ps | checks-clock-14 |
| lane insertion, func_a against func_b | 40 ps | 3.9 ps at most | checks-clock-14 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 312.5 to 345.9 ps from the port, skew 33.4 ps | checks-clock-14 |
| clock-pin slew, TT | 60 ps (sign-off) | 56.6 ps | top-signoff-18 |
| lane utilization | 58% | 58.7% routed (60% allowed by the check) | checks-layout-15 |
| channels between partitions | <= 10 um | 5.508 um | checks-layout-15 |
| SLVT share | <= 35% | 27.5% lane, 9.4% top, 23.5% whole design | checks-layout-15 |
| M7 tracks kept free | one third | 10.5% of M7 used (503 um of signal wire), the 28 reserve stripes clear; they hold 33.9% of the tracks | checks-layout-15 |
| DRC and LVS, top | pass | LVS pass; DRC pass on the 152 of the die's 759 windows that sign-off samples; the gate V1 report reads 0 on the whole die | top-signoff-18, checks-gate-v1-6 |
| scan shift, all 40 chains of the routed top; lane chains | pass | pass; pass | top-scan-shift-14, lane-checks-9 |
| mux: shortest lane-clock pulse; worst switch | >= 444.5 ps; <= 8 destination cycles | 444.5 ps; 6.33 clk_a cycles | lane-checks-9 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off's draw) | top-signoff-18 |
| coverage, lines and branches | 90% | top 99.0% and 99.1%, lane 100% | top-signoff-18, lane-signoff-10 |
| hand-off read-back | every view reads | pass: 2,483 signal pins on M5 (2,323 south, 160 north), VDD and VSS on 16 M9 straps each, 28 M7 openings with 1,718 of 5,076 tracks free (33.8%), each view's arcs only on its own mode's clocks, every boundary SDC reads | handoff-10 |
| CI time | aim 20 min | 1160 s (1063 to 1183 s in three trials) | ci-21, ci-19, ci-20 |

Size against the plan (the specification's size table gives each unit;
`make size-report`, size-count-2):

| cells | estimate | plan, corrected to synthesis | synthesized | routed |
|---|---|---|---|---|
| lane (TIMING_BITS 6) | 20,000 | 19,602 | 19,602 | 21,916 |
| top's own | 16,000 | 40,314 | 40,314 | 50,398 |
| whole block, 8 lanes and the top | 176,000 | 197,130 | 197,130 | 225,726 |

The top's own logic outgrew its estimate in every unit: the CORDIC (8,670
against 4,500), the window sums and fit engine (10,387 against 6,000), the
register file (9,919) and history control (3,349), and the unwrap (3,897),
which the estimate left out. The specification gives the reason for each.

## Closed and open

Closed at this release:
- Specification, interface page, design-review table, integration notes and
  reference model (`doc/`, `model/`), describing the design as built.
- RTL of both levels, frozen, and a self-checking bench, passing under the
  sign-off command at both levels on RTL and on the final netlists, with
  coverage and mutants in CI.
- Lane: the whole flow to GDS and views, SIGNOFF PASS with its record and the
  outline goal (lane-signoff-10); its DEF, netlist and parasitics equal those of
  lane-signoff-7. Scan shift and the clock mux check pass on it.
- Top: synthesis that keeps every register, floorplan with the band at 42%
  and a third of the M7 tracks reserved, grid to M9 with bumps, scan (8,816
  flops in eight chains), timing-driven placement, the balanced sample-clock
  trunks, a scan_en trunk to the lanes, the SLVT core tree with its balance
  step, hold repair, global and detailed routing to zero violations, and an
  ECO on the routed database (threshold-voltage swaps for setup, slew and
  hold, verified hold swaps, the scan_en setup swaps, clock-pin slew at TT),
  fill, extraction and GDS. Every check of the sign-off command passes but
  slack, which is open on `tool:` rows alone (top-signoff-18).
- Flat timing in the terms of sign-off and the flow: the top's ports count
  from the top's registers and the lanes' ports from the lanes', every port
  that sign-off counts from the ideal edge is timed on its own, and every
  mode and corner keeps at least 10.4 ps (checks-flat-18).
- Own checks on the release build, each seen to fail on its bad input:
  flat timing, clock insertion and skew (checks-clock-14), layout rules (checks-layout-15),
  the gate V1 report (checks-gate-v1-6), scan shift through all 40 chains
  (top-scan-shift-14) and the lane's chains and clock mux (lane-checks-9), the
  crossings' held buses (`make crossing-hold`), the four-state reset check
  (`make xcheck`), and the size report (size-count-2).
- The hand-off (`make handoff`, handoff-10): GDS with the lanes merged,
  abstract LEF with the M7 reserve open, Liberty for each mode and corner,
  netlists with their chain lists, parasitics, SDC for each mode, the mux
  check's results, the bump sites and the lane insertion table, read back
  as the DSP top would read them.

Open (the sign-off misses stand in `signoff/pending`):
- The top of main's RTL has no clean route and has not run the ECO, the
  final stage or sign-off (see Main: result intake, window lengths and
  route checks). The next step is placement room for the history's
  row-pointer logic near (196, 171) um, or a repair that clears the spot,
  and then `RECORD=1 make signoff` on a clean clone of main.
- The `tool:` rows: the command counts the budgets of the lanes' 2,088
  sample and scan inputs and of their 264 Farrow and 32 scan outputs from
  the ideal edge, because its mean clock arrival leaves out the registers
  inside hardened blocks and clk_a and clk_b reach no other. It reads hold
  down to -223.1 ps and output setup down to -193.4 ps (top-signoff-18).
  Flat timing times each of those ports to its registers in every mode and
  corner and passes (checks-flat-18). Run again on the release build with
  the same command (1.6d), slack gave the same eight rows and figures
  (top-signoff-28). While these rows stand the top is not signed off and
  `make signoff` fails.
- DRC runs on the windows that sign-off samples; no other rule has been
  run on every window.
- Power by mode: sign-off's power check measures func_a and, with the
  lanes at their own func_b run, func_b; shift has only our own script's
  figure (power-modes-1 for 1.0, power-modes-2 for the 1.1 build, see
  Toward release 1.1).
- Area to recover in release 1.0 (specification, Size): the top's 5,856
  hold buffers on scan hops alone (592.0 um2), each lane's 2,116 hold
  buffers, the register file's second matrix read port (about 1,200 cells)
  and 528 clock-tree dummy loads. The 1.1 build recovers most of it (see
  Toward release 1.1: 48,333 top cells, 1,699 hold buffers a lane, no
  dummy loads, size-count-11); the read port stays until a bench test
  covers a packet read that meets an event's coefficient reads.
- In release 1.0 scan_en reaches the scan flops through a chain of some 45
  buffers across the die (2.2 ns at SS against its 2.5 ns budget in shift).
  Main builds a balanced tree instead, not yet released: in the 1.1 build
  flat shift setup is +323.7 ps at SS (checks-flat-34).
- Bench limits found with the new tests: a lane clear that follows a core
  reset now leaves no trace at the ports or registers, so `reset_min` no
  longer sees that it happens; the bench asks for no word within 400 ns of
  a clear or a configuration write, so that a clear leaves the other lanes'
  words running is checked only in `clear_latency`, the clean `COMMIT`
  train of `commit_burst` and `window_exact`'s refused writes; at
  `TIMING_BITS` 7 the golden vectors are not compared.
- `make tool-rows-check` reads sign-off's path files in the format of
  signoff 1.6d as seen on the lane's runs; it has not yet read a top's.
- Mutants: on main's RTL and bench (ci-31) the top's draw leaves 7, 22
  and 24 alive (27 of 30) and the lane's control draw 96 and 106, and the
  check passes. Mutant 7 inverts the core clock at the clock pin of lane
  bank 5's weight gate, so the weights load half a cycle early with the
  value that they would load on the next edge; the fit's weight slot drops
  the word through the matrix-dirty rule and a register read comes long
  after the write, so no output differs in a signed-off mode (a trial with
  120 weight writes swept across lane 5's blocks gave the same port traces
  as the clean RTL). Mutant 22 resets the history's read pipeline to 1,
  which loads the read register once more after a core reset, before
  either reader loads it for use (runs/top_bench_mutants.rst). Mutant 24
  takes a stage out of lane 7's reset synchronizer, so the core sees the
  lane's release one cycle early; with a lane released one core cycle
  after the core, the core then sees both released together and starts no
  clear. Before the mend that clear started a recompute, which the bench
  read in `STATUS`; now it acts on a lane that the core reset has already
  emptied, and the interface page gives no cycle for the synchronizer, so
  no test that it supports tells the two apart. No further test was found for
  these three. In the lane, 96 leaves the block flag out of the
  lane's reset, and 106 takes the asynchronous set out of the lane's reset
  synchronizer, so that the reset takes hold one lane-clock edge later;
  neither has a bench test yet.

## Using the repository

Tools come with the machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout, Python 3.11, and the `signoff`
command, which is the project's sign-off and is needed for `make test`,
`make signoff-function` and `make signoff`. Only a `SIGNOFF PASS` from it is
signed off.

| command | what it does |
|---|---|
| `make test` | the landing checks (`.ci/run` calls it): model self-checks, reset check, crossings' held buses, the insertion check's self-test, both levels' function groups with coverage and mutants, the lane to placement with its constraint and floorplan checks, the top's synthesis, views and floorplan check, early sign-off of both levels; independent groups run side by side at pinned thread counts, about 20 minutes |
| `make lane-place`, `make lane-final lane-views` | the lane to detailed placement, or to GDS and its views |
| `make top-place`, `make top-grt`, `make top-final` | the top to detailed placement, global route, or GDS |
| `make bench` | the bench's twelve runs, locally |
| `make xcheck crossing-hold scan-shift scan-shift-top mux-check` | reset unknowns, the crossings' held buses before each load, scan shift through the lane's and the top's chains, the clock mux |
| `make flat-timing clock-check layout-check` | flat timing in every mode at SS, TT and FF with every lane as its routed netlist, each port that sign-off counts from the ideal edge timed on its own; clock insertion and skew; SLVT share, utilization, channels and M7 use |
| `make gate-v1-report` | the router's V1 cuts at the clock gates of the routed top: none inside a DC gate, none under 23 nm corner to corner from a gate's own cut |
| `make size-report` | cells of both levels by unit (synthesized) and by kind (routed) |
| `make insertion-check` | each lane's mean clock arrival at its port registers, from flat timing, against release 1.0's lane insertion table: fails on a move of more than 5 ps in a mode and corner, a missing entry or a line that does not parse; `make insertion-self-test` runs its self-test alone |
| `make handoff` | the hand-off views in `build/handoff/` (after `make mux-check` and `make flat-timing`), read back as the DSP top would, with the insertion check on the table it ships |
| `make abstract-check` | after `make handoff`, the shipped lane and top LEFs against release 1.0's: outline, every pin and port shape, obstructions and the 28 M7 openings; fails on any difference, a missing file or an unparsed statement |
| `make power-modes` | power at TT in func_a, func_b (sign-off's power check, the lanes at their own run of each mode) and shift (own simulation of the routed netlists), by level and group, with static IR per rail in func_a and shift; about 40 minutes, needs the lane's sign-off run |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels (the top's beside the own checks), every own check and the hand-off; passes only on SIGNOFF PASS at both levels; `RECORD=1` writes both runs to `runs/signoff.csv`; 4 h 14 min (make-signoff-2) |

The SDCs set no `set_max_transition -clock_path`, so no clock-pin slew check
of our own is needed; `clock-check` says so in its output.

Build products go to `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes. The top's stages whose
result depends on the thread count run at a pinned one: placement at 6
(`TOP_PLACE_THREADS`), the clock tree and global route at 4
(`TOP_CTS_THREADS`, `TOP_GRT_THREADS`), detailed route and the ECO at 12
(`TOP_ROUTE_THREADS`); the release's clean rebuild repeated the placement of
top-final-13 byte for byte and the lane's DEF and netlist of lane-signoff-7.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tfe_pkg.sv` holds TIMING_BITS |
| `tb/` | the bench, and simulation models of the SRAM and the kit cells used in wrappers |
| `model/` | bit-exact reference model, fit-matrix program, self-checks |
| `constraints/` | SDC of each level, mode from `SIGNOFF_MODE` |
| `flow/` | ORFS configurations, make fragments and Tcl stages |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks, hand-off tools and CI |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and layout pictures |
| `tests/cases/` | inputs that the project writes (golden vectors, bad inputs) |
