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

![routed top](runs/courser_tfe_signoff_6.png) ![routed lane](runs/tfe_lane_routed.png)

The routed top of main (run top-final-26, the release build make-signoff-6):
eight lane columns along the south edge, four facing SRAM pairs and the core
logic in the north band. Beside it, the routed lane (34.236 x 146.340 um).

## Status

Figures in this README come from the release build of main, `RECORD=1 make
signoff` on a clean clone with an empty `build/` and an empty `HOME`
(make-signoff-6, at `cc4936e`) unless a run says otherwise. The build's
layout inputs are those of `20e0793`; the commits after it change the
bench, documents, the tool rows check and the ECO recipe's handling of a
hold-buffer session that routes nothing. Release 1.0
(`2cf9314`) stays the released state; its figures are in the table below
and under Release 1.0.

- `tfe_lane`: **SIGNOFF PASS** (lane-signoff-16). The lane's RTL has not
  changed since release 1.0; its layout is the one of the 1.1 build
  (netlist and DEF equal byte for byte).
- `courser_tfe`: **not signed off.** The command gives **SIGNOFF OPEN**
  (top-signoff-32): 28 checks pass, among them routing, DRC on its sampled
  windows, LVS, clocks, IR, power, the bench on RTL and netlist, coverage
  and mutants, and slack is open on the eight `tool:` rows of
  `signoff/pending` alone, as at release 1.0. `make tool-rows-check`
  passes: every failing endpoint under those items is one of the lane ports
  that the rows name. `make signoff` reports MAKE SIGNOFF FAIL for the
  top's verdict and for the abstract check, which fails because the top's
  outline is one row (0.27 um) taller than release 1.0's (see Closed and
  open); every other step passes.

Main's RTL, against release 1.0:

- The estimator takes a result in every eighth core cycle whatever the fit
  is doing. A lane clear takes the lane out of theta with one event of the
  fit's own, and a recompute after a `COMMIT` is eight such events, one per
  lane, all in window slots that no result uses. A `COMMIT` with the
  matrix clean changes nothing. So no result waits for a recompute or a
  clear, no receiver overruns, and the latency table of the specification
  holds while other lanes are cleared or the matrix is committed.
- A cleared lane reads not full, and is not granted, from the start of its
  clear until its clear event has zeroed its fill count and sums, so no
  word is built from a theta that still holds its old sums.
- `WINDOW` accepts only N = 1, 2, 4, ..., 256, the lengths at which the fit
  is exact for a phase common to every lane, and answers status 3 to the
  others. The specification (Fit matrix) bounds the word against the exact
  least-squares fit at every accepted N.

The flow's checks:

- Every detailed-route stage of both levels fails when the router's final
  report lists a violation. At the top the router stops after 30 passes,
  and a route-repair session routes the nets of what is left again
  (`flow/scripts/top_route_repair.tcl`, also used after the ECO's hold
  buffers); the stage is judged on the report after the repair.
- The gate V1 report reads the shipped database (`6_final.odb`).
- `make tool-rows-check` fails `make signoff` when sign-off reports a
  failing endpoint under the eight `tool:` rows' items that is not one of
  the lane ports that the rows name.

The design review gives each fault that these mend (F1 to F5) with its
test. The bench has five tests for them, chained into three of its twelve
runs; each fails on the RTL before its mend and passes on main's, at
`TIMING_BITS` 6 and 7. At `TIMING_BITS` other than 6 the bench skips its
golden-vector comparison and says so, since the vectors are written for 6.
Records: `runs/intake_repair.rst` and `runs/release_build_6.rst`.

## Release 1.0

Release 1.0 is commit `2cf9314`. Its figures come from one clean rebuild of
both levels at that commit, `make signoff RECORD=1` on a fresh clone with an
empty `build/` (run make-signoff-2, 4 h 14 min), which built the lane and the
top to GDS, ran `signoff --record` at both levels in that build, every own
check and the hand-off. The run started on a clone of `2e35859`, and the
clone was moved to `2cf9314` before its flat-timing step; the commits
between them change only CI, flat timing's port report and its self-test,
none an input of the build. A later build, 1.1 (make-signoff-4, `670c747`),
was not released, since its top kept 20 routing violations of the ECO's
route (`runs/release_1_1_build.rst`); main supersedes it.

What is signed off at 1.0:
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

Main's figures are those of make-signoff-6 unless a run says otherwise;
release 1.0's come from its release build (make-signoff-2). The run table is
`runs/runs.csv`, the records `runs/*.rst`, and the sign-off record
`runs/signoff.csv`, whose rows make-signoff-6's two runs wrote
(lane-signoff-16, top-signoff-32).

| target | specification | release 1.0 | main | run (main) |
|---|---|---|---|---|
| outline, lane | at most 5,100 um2 (goal) | 5,010.1 um2 | 5,010.1 um2 | lane-signoff-16 |
| outline, top | at most 72,000 um2 (goal) | 71,661.7 um2 (324.864 x 220.590 um) | 71,749.5 um2 (324.864 x 220.860 um) | top-signoff-32 |
| lane sign-off | SIGNOFF PASS | PASS | PASS | lane-signoff-16 |
| top sign-off | SIGNOFF PASS | OPEN on the eight `tool:` rows alone | OPEN on the same eight `tool:` rows alone, 28 checks pass | top-signoff-32 |
| block throughput | 256 lane cycles per block | 256.0 | 256.0 | top-signoff-32, bench workload_a |
| last sample to Farrow word | 160 ns | 114.7 ns on clk_a | 114.7 ns on clk_a; the new tests' worst 114.7 ns | lane-signoff-16, bench |
| lane setup/hold, extracted, 5% OCV | >= 0 | +9.0 ps SS, +13.9 ps FF | +16.1 ps SS, +8.8 ps FF | lane-signoff-16 |
| top setup and hold, flat with the lanes' netlists | >= 0 (5 ps margin goal) | setup +11.2 ps, hold +10.4 ps | setup +4.9 ps (func_a and func_b SS), shift +323.7 ps; hold +21.5 ps SS, +13.1 ps TT, +6.1 ps FF | checks-flat-35 |
| the `tool:` rows' ports, flat, each timed in every mode and corner | >= 0 | all timed and met | all 2,056 sample inputs, 264 Farrow outputs and 32 lane scan inputs and outputs timed; worst hold +14.9 ps (a sample input, shift FF), worst setup +43.4 ps (a sample input, func_a SS) | checks-flat-35 |
| top, sign-off's own reading of the lanes' ports | >= 0 | hold -223.1 ps, output setup -193.4 ps | hold -251.9 ps on the 2,088 inputs, output setup -190.7 ps on the 296 outputs, counted from the ideal edge | top-signoff-32 (`tool:` rows) |
| lane static IR drop | 0.5% (lane's share) | 0.37% VDD, 0.36% VSS | 0.39% VDD, 0.35% VSS | lane-signoff-16 |
| top static IR drop | 2.5% (top's share) | 1.75% VDD, 1.79% VSS | 1.66% VDD, 1.70% VSS (at u_lane7) | top-signoff-32 |
| power, sustained workload func_a at TT | | 193.6 mW (lanes 14.56 mW each) | 191.0 mW (lanes 13.81 mW each) | top-signoff-32, lane-signoff-16 |
| lane insertion from the lane's pins, SS | 600 ps | 236.9 to 281.2 ps, skew 41.6 ps | 235.8 to 280.5 ps (332.3 to 381.6 ps from the top's port), skew 42.2 ps | checks-clock-25 |
| lane insertion, func_a against func_b | 40 ps | 3.9 ps | 3.8 ps at most | checks-clock-25 |
| lane insertion against release 1.0's table | 5 ps | | largest move -1.8 ps (lane 6, func_a SS), 32 entries | checks-insertion-5 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 312.5 to 345.9 ps, 33.4 ps | 317.2 to 348.3 ps from the port, skew 31.1 ps | checks-clock-25 |
| lane utilization | 58% | 58.7% | 57.9% (60% allowed by the check) | checks-layout-23 |
| channels between partitions | <= 10 um | 5.508 um | 5.508 um | checks-layout-23 |
| SLVT share | <= 35% | 27.5% lane, 9.4% top, 23.5% whole | 9.8% lane, 6.3% top, 9.0% whole | checks-layout-23 |
| M7 tracks kept free | one third | 28 reserve stripes clear, 10.5% of M7 used | the same: 516 um of signal wire, 28 stripes clear, 33.8% of the tracks free | checks-layout-23, handoff-12 |
| DRC and LVS, top | pass | LVS pass, DRC on the sampled windows | LVS pass; DRC pass on the windows that sign-off samples | top-signoff-32 |
| gate V1 cuts at the clock gates, whole die | 0 | 0 | 0 on the shipped database (997 gates) | checks-gate-v1-8 |
| scan shift, all 40 chains of the routed top; lane chains | pass | pass | pass; pass | top-scan-shift-16, lane-checks-12 |
| mux: shortest lane-clock pulse; worst switch | >= 444.5 ps; <= 8 destination cycles | 444.5 ps; 6.33 | 444.5 ps; 6.33 clk_a cycles | lane-checks-12 |
| mutants | 26 of 30 top, 14 of 20 lane control | 29 of 30, 20 of 20 | top 27 of 30, 20 of 20; lane 30 of 30, 18 of 20 | top-signoff-32, lane-signoff-16 |
| coverage, lines and branches | 90% | top 99.0% and 99.1%, lane 100% | top 99.0% and 99.1%, lane 100% | top-signoff-32, lane-signoff-16 |
| hand-off read-back | every view reads | pass | pass: the views of every mode and corner, 28 M7 openings with 1,718 of 5,076 tracks free | handoff-12 |
| abstracts against release 1.0's | equal | | FAIL: lane abstract equal; top 172 differences, its outline 0.27 um taller, the 160 north-edge pins, both supply pins and the obstructions moved with it | checks-abstract-5 |
| CI time | aim 20 min | 1160 s | 1121 s | ci-34 |

Size (`make size-report`, size-count-12; the specification's Size section
gives each unit):

| cells | estimate | release 1.0 routed | main synthesized | main routed |
|---|---|---|---|---|
| lane (TIMING_BITS 6) | 20,000 | 21,916 | 19,602 | 21,449 |
| top's own | 16,000 | 50,398 | 40,422 | 48,067 |
| whole block, 8 lanes and the top | 176,000 | 225,726 | 197,238 | 219,659 |

Against release 1.0 the top has 3,428 hold buffers (6,294 at 1.0), of
which 3,094 sit on scan hops (5,856), 997 clock gates (633) in groups of
at most 12 registers, no clock-tree dummy loads (64) and a balanced
scan_en tree of 150 buffers in place of a chain of 345; each lane has 1,699
hold buffers (2,116) and no dummy loads (58). The specification (Size) and
the integration notes give the reasons.

## Closed and open

Closed on main (make-signoff-6):
- Specification, interface page, design-review table, integration notes and
  reference model (`doc/`, `model/`), describing the design as built.
- RTL of both levels and a self-checking bench, passing under the sign-off
  command at both levels on RTL and on the final netlists, with coverage
  and mutants, and in CI.
- Lane: the whole flow to GDS and views, SIGNOFF PASS with its record and
  the outline goal (lane-signoff-16); scan shift and the clock mux check
  pass on it (lane-checks-12).
- Top: synthesis that keeps every register, floorplan with the band at 42%
  and a third of the M7 tracks reserved, grid to M9 with bumps, scan (8,875
  flops in eight chains), timing-driven placement, the balanced
  sample-clock trunks, the scan_en tree, the SLVT core tree with its
  balance step, hold repair, global route with no overflow, detailed route
  to 0 violations in the router's own report (top-route-29), the ECO on the
  routed database (threshold-voltage swaps for setup, slew and hold,
  verified hold swaps, leakage swaps; no hold buffer was needed), fill,
  extraction and GDS (top-final-26). Sign-off: every check passes but slack, which is open on the `tool:` rows alone (top-signoff-32).
- Flat timing in the terms of sign-off: every mode and corner met, and
  every port that sign-off counts from the ideal edge timed on its own
  (checks-flat-35).
- Own checks on the release build, each seen to fail on its bad input: flat
  timing, clock insertion and skew (checks-clock-25), the insertion table
  against release 1.0 (checks-insertion-5), layout rules (checks-layout-23),
  the gate V1 report on the shipped database (checks-gate-v1-8), scan shift
  through all 40 chains (top-scan-shift-16), the lane's chains and clock mux
  (lane-checks-12), the crossings' held buses (`make crossing-hold`), the
  four-state reset check (`make xcheck`), the size report (size-count-12),
  the route report check (`make route-report-self-test`) and the tool rows
  check (its first read of a top's paths, in make-signoff-6).
- The hand-off (`make handoff`, handoff-12) and the abstracts against
  release 1.0's (checks-abstract-5).

Open (the sign-off misses stand in `signoff/pending`):
- The `tool:` rows: the command counts the budgets of the lanes' 2,088
  sample and scan inputs and of their 264 Farrow and 32 scan outputs from
  the ideal edge, because its mean clock arrival leaves out the registers
  inside hardened blocks and clk_a and clk_b reach no other. It reads hold
  down to -251.9 ps and output setup down to -190.7 ps (top-signoff-32),
  the same rows as at release 1.0. Flat timing times each of those ports to
  its registers in every mode and corner and passes (checks-flat-35), and
  `make tool-rows-check` shows that no other endpoint fails under those
  items. While these rows stand the top is not signed off and `make
  signoff` fails.
- The top's outline: the floorplan sizes the north band from the
  synthesized area, which grew from 40,314 to 40,422 cells with main's RTL,
  so the die came out one row taller than release 1.0's (220.860 against
  220.590 um). In the hand-off LEF the outline, the 160 north-edge signal
  pins, the VDD and VSS pins and the obstructions of M1 to M9 moved with
  the edge, and `make abstract-check` fails on those 172 differences from
  1.0 (checks-abstract-5); the lane's abstract, the south pins and the M7
  openings are as at 1.0. The fix is to hold the die height
  at 1.0's in `flow/scripts/top_floorplan.tcl`, which needs a new top
  layout.
- Flat setup is +4.9 ps at func_a and func_b SS, 0.1 ps under the 5 ps
  margin goal (the target, 0 ps, is met); release 1.0 had +11.2 ps.
- Detailed route of the top came back to spots of small, pin-dense logic
  cells in the north band, near (125, 171) and (195, 159) um; this time the
  router cleared them by its 16th pass. `flow/scripts/top_padding.tcl`
  pads only the 460 cells that keep the history's name after flat
  synthesis (its registers and clock gates), not the unnamed logic at those
  spots, so it is not the fix it was written to be. A padding by location
  or for every cell of the band has not been tried.
- DRC runs on the windows that sign-off samples; no other rule has been
  run on every window.
- Power by mode: sign-off's power check measures func_a; func_b and shift
  were last measured on the 1.1 build (power-modes-2, integration notes,
  Power by mode); `make power-modes` has not run on main's layout.
- Mutants: the top's draw leaves 7, 22 and 24 alive and the lane's control
  draw 96 and 106 (top-signoff-32, lane-signoff-16, ci-34); the checks pass.
  Mutant 7 inverts the core clock at the clock pin of lane bank 5's weight
  gate, so the weights load half a cycle early with the value that they
  would load on the next edge; no output differs in a signed-off mode (a
  trial with 120 weight writes swept across lane 5's blocks gave the same
  port traces as the clean RTL). Mutant 22 resets the history's read
  pipeline to 1, which loads the read register once more after a core
  reset, before either reader loads it for use (runs/top_bench_mutants.rst).
  Mutant 24 takes a stage out of lane 7's reset synchronizer, so the core
  sees the lane's release one cycle early; with a lane released one core
  cycle after the core, the core then sees both released together and
  starts no clear on a lane that the core reset has already emptied, and
  the interface page gives no cycle for the synchronizer. In the lane, 96
  leaves the block flag out of the lane's reset, and 106 takes the
  asynchronous set out of the lane's reset synchronizer, so that the reset
  takes hold one lane-clock edge later; neither has a bench test yet.
- Bench limits: a lane clear that follows a core reset leaves no trace at
  the ports or registers, so `reset_min` does not see that it happens; the
  bench asks for no word within 400 ns of a clear or a configuration write,
  so that a clear leaves the other lanes' words running is checked only in
  `clear_latency`, the clean `COMMIT` train of `commit_burst` and
  `window_exact`'s refused writes; `clear_refill` covers a select change or
  reset of lane 7 at WINDOW 2, not the WINDOW-write or four-lane `CLK_SEL`
  cases of the same fault, and its bench word matching alone would accept
  the faulty word; at `TIMING_BITS` 7 the golden vectors are not compared.
- The lanes keep 1,403 of their 1,699 hold buffers on the sample inputs,
  because flat timing counts a sample from a register nearest the mean over
  all eight lanes.
- The register file's second matrix read port (about 1,200 cells) stays:
  sharing the fit's port makes a packet read that meets an event's
  coefficient reads wait or stall the fit, which needs its own specified
  outcome and a bench test.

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
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels (the top's beside the own checks), every own check and the hand-off; passes only on SIGNOFF PASS at both levels; `RECORD=1` writes both runs to `runs/signoff.csv`; about 4 h on this machine (make-signoff-6, in two starts) |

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
