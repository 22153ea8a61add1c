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

![routed top](runs/courser_tfe_routed.png)

The routed top (run top-final-10): eight lane columns along the south edge,
four facing SRAM pairs and the core logic in the north band; the south
channel holds the port buffers and the sample-clock trunks.

The design is **not signed off**. The lane partition gives SIGNOFF PASS on
the lane sized at 54% (run lane-signoff-7, with its record). In a seventh
pass the top was rebuilt on that lane from the floorplan: a band at 42%, the
kit's delay cells for the clock-tree stage's hold repair on scan hops, an
SLVT core clock tree, and the band's M5 straps cut back beside the lanes'
north pins before detailed routing. Its full sign-off run with `--record`
(run top-signoff-15) gives **SIGNOFF OPEN**, 28 checks passed: the lane res_toggle
crossings now meet, and every miss stands in `signoff/pending` with its
figure; the command's only misses stand on its `tool:` rows. The
top's figures below come from the build of commit `fcdac8c` and the runs
named (the run table is `runs/runs.csv`, records in `runs/*.rst`; this pass
is `runs/seventh_pass.rst`); the lane's from commit `34092e7`. Commit
`b9a1b90` changed the floorplan's M7 reserve after that build (32.8% to 33.9%
of the tracks); a rebuild of the top on it has reached the same placement
and clock tree, instance for instance, and routed to zero violations and to
GDS (top-final-11), but is not yet checked or signed off.

One departure from the architecture's plan, which makes clock cells LVT: the
core clock tree (clk_core's port buffer, the test clock mux, the tree and
the DC clock gates) is SLVT, since in LVT its insertion was 386.0 ps against
the specification's 350 (checks-clock-9); the sample-clock trunks and the
lanes' trees stay LVT.

RTL freeze is declared at commit `66cb53d`. The RTL last changed in `6479104`;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lane cells (TIMING_BITS 6) | 20,000 | 19,602 synthesized, 21,916 routed | lane-signoff-7 |
| top's own cells | 16,000 planned, 48,000 allowed by the size check | 40,330 synthesized, 50,018 routed | top-place-7, checks-layout-11 (open) |
| block throughput | 256 lane cycles per block | 256.0 | bench workload_a |
| last sample to Farrow word, clk_a | 160 ns | 114.7 ns (120.0 on clk_b) | bench workload_a, workload_b |
| lane sign-off, all checks | SIGNOFF PASS | PASS, 26 checks | lane-signoff-7 |
| top sign-off, all checks | SIGNOFF PASS | OPEN: 28 passed; slack open on `tool:` rows only | top-signoff-15 (open) |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +9.0 ps SS, hold +13.9 ps FF (func_a) | lane-signoff-7 |
| top setup, extracted, 5% OCV | >= 0 | views: core paths and the lane res_toggle crossings met in every mode; scan_out output setup -193.4 ps on a `tool:` row; flat: +11.2 ps SS, +200.9 ps FF | top-signoff-15, checks-flat-12 |
| top hold | >= 0 | flat with the lanes' netlists: +5.3 ps at FF, +11.2 ps at SS in every mode; views: the lanes' sample and scan inputs -222.9 ps on `tool:` rows, the rest met | checks-flat-12, top-signoff-15 |
| lane static IR drop | 0.5% (lane's share) | 0.37% VDD, 0.36% VSS | lane-signoff-7 |
| top static IR drop | 2.5% (top's share) | 1.75% VDD, 1.79% VSS | top-signoff-15 |
| lane insertion from the lane's pins, SS | 600 ps | 236.9 to 281.2 ps (333.9 to 382.1 ps from the top's port), skew 41.6 ps | checks-clock-10 |
| lane insertion, func_a against func_b | 40 ps | 3.5 ps at most | checks-clock-10 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 259.1 to 347.3 ps from the port, skew 88.2 ps | checks-clock-10 (skew open) |
| clock-pin slew, TT | 60 ps (sign-off) | 56.5 ps | top-signoff-15 |
| lane utilization | 58% | 58.7% routed (60% allowed by the check) | checks-layout-11 |
| channels between partitions | <= 10 um | 5.508 um | checks-layout-11 |
| SLVT share | <= 35% | 27.5% lane, 8.7% top, 23.4% whole design | checks-layout-11 |
| M7 tracks kept free | one third | 10.5% of M7 used, the 26 reserve stripes clear; they hold 32.8% of the tracks in this build, 33.9% in the floorplan of `b9a1b90` | checks-layout-11, ci-14, top-floorplan-2 (open until rebuilt) |
| top detailed routing | 0 violations | 0 after nine passes; sign-off's routing check passes | top-route-12, top-signoff-15 |
| DRC and LVS, top | pass | LVS pass; DRC pass on the 152 of 759 windows that sign-off samples; the gate V1 report reads 0 on the whole die | top-signoff-15, checks-gate-v1-2 |
| scan shift, all 40 chains, routed top; lane chains | pass | pass; pass | top-scan-shift-11, lane-scan-shift-7 |
| mux: shortest lane-clock pulse | >= 444.5 ps | 444.5 ps (routed lane) | lane-mux-7 |
| mux: worst switch | <= 8 destination cycles | 6.33 clk_a cycles | lane-mux-7 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off's draw) | top-signoff-15 |
| coverage, lines and branches | 90% | top 99.0% and 99.1%, lane 100% | top-function-2, lane-signoff-7 |

## Closed and open

Closed at this commit:
- Specification, interface page, design-review table and reference model
  (`doc/`, `model/`).
- RTL of both levels, frozen, and a self-checking bench, passing under the
  sign-off command at both levels on RTL and on the final netlists, with
  coverage and mutants in CI.
- Lane: the whole flow to GDS and views, sized at 54% so that it routes at
  58.7% of its core, SIGNOFF PASS with its record (lane-signoff-7); scan
  shift and the clock mux check pass on it (lane-scan-shift-7, lane-mux-7).
- Top: synthesis that keeps every register, floorplan with the band at 42%,
  grid to M9 with bumps (a row over the south channel), scan (8,816 flops in
  eight chains), timing-driven placement at a density of 0.70 with the
  core's logic kept in the north band, a tie cell per pin, the two balanced
  sample-clock trunks, a scan_en trunk to the lanes, the core tree in SLVT
  with every gated net driven by its own clock gate, a step that moves far
  leaf sinks to a nearer leaf, hold repair of the tree stage with the kit's
  delay cells, global routing with repair margins, the band's M5 straps cut
  back beside the lanes' north pins, detailed routing to zero violations
  with the DC clock gates reached on their M2 bars, a threshold-voltage ECO
  for setup, slew and hold on extracted parasitics (with a session that
  keeps only the hold swaps that fresh timing confirms and one for
  clock-pin slew at TT), fill, extraction and GDS. In the full sign-off run
  (top-signoff-15) every check of the command passes but slack, whose
  misses are all on `tool:` rows.
- The lane res_toggle crossings at the top meet the 445 ps bound in every
  mode (top-signoff-15): the lane's toggle register is clocked ahead of its
  leaf buffer.
- Own checks on the routed top: flat timing in every mode and corner (all
  met: setup +11.2 ps at SS, hold +5.3 ps at FF, run checks-flat-12), scan
  shift through all 40 chains (top-scan-shift-11), lane insertion and skew
  and clk_core insertion (checks-clock-10), layout rules (checks-layout-11),
  the gate V1 report (checks-gate-v1-2), and the crossings' held buses
  before every load (`make crossing-hold`, the proof that the two hold false
  paths of the crossings need); each fails on its bad input.
- `make handoff` on the routed top of this pass (run handoff-6).

Open (the sign-off misses and the own checks' failures stand in `signoff/pending`):
- Lane port budgets at the top (`tool:` rows): sign-off counts the lanes'
  sample and scan inputs and their scan outputs from the ideal edge because
  their registers are inside the hardened lanes, which gives up to -222.9 ps
  of hold and -193.4 ps of output setup (top-signoff-15; `signoff` 1.6d
  gave the same figures on the previous build, top-signoff-12); flat
  timing, which sees those registers, passes both.
- clk_core skew 88.2 ps against 80 (insertion 347.3 ps meets 350). The SLVT
  tree brought the free branches in earlier than the gated ones
  (checks-clock-10); in LVT the skew was 79.1 ps and the insertion 386.0.
- M7 reserve: the build of this pass reserves 32.8% of the M7 tracks; the
  floorplan of `b9a1b90` reserves 33.9% and passes the floorplan check;
  the top rebuilt on it (same placement and clock tree as this build) is
  routed to zero violations and to GDS (top-final-11) but not yet checked
  or signed off.
- DRC runs on the windows that sign-off samples; the gate V1 report covers
  the whole die for the one rule class that was found (V1.S.2 at the clock
  gates), and no other rule has been run on every window.
- The top's part of `make signoff`, which has not run end to end; its steps
  have run one by one. The top's figures are recorded in
  `runs/signoff.csv` (top-signoff-15).
- Top's own cells: 40,330 synthesized against the plan's 16,000.
- Top mutants: the draw's mutant 7 (the core clock inverted at the clock
  pin of lane bank 5's weight gate) survives the bench. The weights then
  load half a cycle early with the value they would load on the next edge.
  Of the two readers that could see it, the fit's weight slot drops the
  word through the matrix-dirty rule, and a register read comes long after
  the write, so no output differs in any signed-off mode. A trial on a
  scratch copy of the RTL with the mutant applied (120 weight writes swept
  across lane 5's blocks) gave the same port traces as the clean RTL. No
  bench test that the specification supports catches it; mutants passes
  with 29 of 30.

## Using the repository

Tools come with the machine: OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout, Python 3.11, and the `signoff`
command, which is the project's sign-off and is needed for `make test` and
`make signoff-function`. Only a `SIGNOFF PASS` from it is signed off.

| command | what it does |
|---|---|
| `make test` | the landing checks (`.ci/run` calls it): model self-checks, reset check, both levels' function groups with coverage and mutants, the lane to placement with its constraint and floorplan checks, the top's synthesis, views and floorplan check, early sign-off of both levels |
| `make lane-place`, `make lane-final lane-views` | the lane to detailed placement, or to GDS and its views |
| `make top-place`, `make top-grt`, `make top-final` | the top to detailed placement, global route, or GDS |
| `make bench` | the bench's twelve runs, locally |
| `make xcheck crossing-hold scan-shift scan-shift-top mux-check` | reset unknowns, the crossings' held buses before each load, scan shift through the lane's and the top's chains, the clock mux |
| `make flat-timing clock-check layout-check` | flat timing with every lane as its routed netlist, clock insertion and skew, SLVT share, utilization, channels and M7 use |
| `make gate-v1-report` | the router's V1 cuts at the clock gates of the routed top (`GATE_V1_ODB`, default the detailed-route database): none inside a DC gate, none under 23 nm corner to corner from a gate's own cut |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty for each mode and corner, and SDC for each mode, in `build/handoff/` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels and every own check, and writes the hand-off; passes only on SIGNOFF PASS at both levels |

The SDCs set no `set_max_transition -clock_path`, so no clock-pin slew check
of our own is needed; `clock-check` says so in its output.

Build products go to `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes. The top's stages whose
result depends on the thread count run at a pinned one: placement at 6
(`TOP_PLACE_THREADS`), the clock tree and global route at 4
(`TOP_CTS_THREADS`, `TOP_GRT_THREADS`), detailed route and the ECO at 12
(`TOP_ROUTE_THREADS`); the rebuild on `b9a1b90` repeated top-place-9 and
top-cts-19 instance for instance.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tfe_pkg.sv` holds TIMING_BITS |
| `tb/` | the bench, and simulation models of the SRAM and the kit cells used in wrappers |
| `model/` | bit-exact reference model, fit-matrix program, self-checks |
| `constraints/` | SDC of each level, mode from `SIGNOFF_MODE` |
| `flow/` | ORFS configurations, make fragments and Tcl stages |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks and CI |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project writes (golden vectors, bad inputs) |
