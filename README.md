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

The routed top (run top-final-9): eight lane columns along the south edge,
four facing SRAM pairs and the core logic in the north band; the south
channel holds the port buffers and the sample-clock trunks.

The design is **not signed off**. The lane partition gives SIGNOFF PASS (run
lane-signoff-4, and again from a clean clone through `make signoff`, run
make-signoff-1). The top was rebuilt from its global route in a sixth pass:
detailed routing now reaches the DC clock gates on their M2 bars, which
removed the one DRC marker (V1.S.2, at a clock gate's CLK pin), and a third
ECO session takes two clock gates to SLVT for the clock-pin slew that the
new route raised at one pin. Its full sign-off run with `--record` (run
top-signoff-11) gives **SIGNOFF OPEN**: 28 checks pass, drc and clocks among
them, and every miss, all of slack, stands in `signoff/pending` with its
figure. The top's figures below come from the build of
commit `aa301c5` and the runs named (the run table is `runs/runs.csv`,
records in `runs/*.rst`; this pass is `runs/sixth_pass.rst`), the lane's
from commits `4e64be7` to `29dce28`. A lane sized at 54%, which routes at
58.7% of its core and passes every check of its own sign-off but the figure
record (trial lane-signoff-6), stands as `runs/lane_fourth_pass.patch`; the
top is not yet rebuilt on it.

RTL freeze is declared at commit `66cb53d`. The RTL last changed in `6479104`;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lane cells (TIMING_BITS 6) | 20,000 | 19,602 synthesized | lane-signoff-4 |
| top's own cells | 16,000 planned, 48,000 allowed by the size check | 40,330 synthesized, 53,320 placed and routed | top-place-7, checks-layout-8 (open) |
| block throughput | 256 lane cycles per block | 256.0 | bench workload_a |
| last sample to Farrow word, clk_a | 160 ns | 114.7 ns (120.0 on clk_b) | bench workload_a, workload_b |
| lane sign-off, all checks | SIGNOFF PASS | PASS, 26 checks | lane-signoff-4, make-signoff-1 |
| top sign-off, all checks | SIGNOFF PASS | OPEN: 28 passed; slack open on pending rows | top-signoff-11 (open) |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +19.9 ps SS, hold +12.0 ps FF (func_a) | lane-signoff-4 |
| top setup, extracted, 5% OCV | >= 0 | views: -34.1 ps SS on 4 lane res_toggle crossings, core paths met; flat: +4.4 ps SS, +180.3 ps FF | top-signoff-11, checks-flat-11 (open) |
| top hold, flat with the lanes' netlists | >= 0 | +1.3 ps at FF and +15.4 ps at SS in every mode | checks-flat-11 |
| lane static IR drop | 0.5% (lane's share) | 0.38% VDD, 0.43% VSS | lane-signoff-4 |
| top static IR drop | 2.5% (top's share) | 1.77% VDD, 1.73% VSS | top-signoff-11 |
| lane insertion from the lane's pins, SS | 600 ps | 228.1 to 260.2 ps (323.8 to 360.3 ps from the top's port), skew 31.2 ps | checks-clock-9 |
| lane insertion, func_a against func_b | 40 ps | 1.8 ps at most | checks-clock-9 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 306.9 to 386.0 ps from the port, skew 79.1 ps | checks-clock-9 (insertion open) |
| clock-pin slew, TT | 60 ps (sign-off) | 58.4 ps (61.3 ps before the clock-gate swaps, top-signoff-10) | top-signoff-11 |
| lane utilization | 58% | 58.3% placed, 62.7% routed; 58.7% routed in a trial lane sized at 54% | lane-place-2, checks-layout-10 (open), lane-signoff-6 |
| channels between partitions | <= 10 um | 5.49 um | checks-layout-10 |
| SLVT share | <= 35% | 27.3% lane, 6.2% top, 22.3% whole design | checks-layout-10 |
| M7 tracks kept free | one third | 10.3% of M7 used, reserve stripes clear | checks-layout-10 |
| top detailed routing | 0 violations | 0 after eight passes; sign-off's routing check passes | top-route-9, top-signoff-11 |
| DRC and LVS, top | pass | LVS pass; DRC pass on the 141 of 704 windows that sign-off samples; the gate V1 report reads 0 on the whole die | top-signoff-11, top-route-9 |
| scan shift, all 40 chains, routed top | pass | pass | top-scan-shift-8 |
| mux: shortest lane-clock pulse | >= 444.5 ps | 444.5 ps (routed lane) | lane-signoff-4 |
| mux: worst switch | <= 8 destination cycles | 6.33 clk_a cycles | lane-signoff-4 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off's draw) | top-signoff-11 |
| coverage, lines and branches | 90% | top 99.0% and 99.1%, lane 100% | top-function-2, lane-function-1 |

## Closed and open

Closed at this commit:
- Specification, interface page, design-review table and reference model
  (`doc/`, `model/`).
- RTL of both levels, frozen, and a self-checking bench, passing under the
  sign-off command at both levels on RTL and on the final netlists, with
  coverage and mutants in CI.
- Lane: the whole flow to GDS and views, SIGNOFF PASS, and the same database
  byte for byte from a clean clone (make-signoff-1).
- Top: synthesis that keeps every register, floorplan, grid to M9 with bumps
  (a row over the south channel), scan (8,816 flops in eight chains),
  timing-driven placement with the core's logic kept in the north band, a
  tie cell per pin, the two balanced sample-clock trunks, a scan_en trunk to
  the lanes, the core tree with every gated net driven by its own clock gate,
  a step that moves far leaf sinks to a nearer leaf, global routing with
  repair margins, detailed routing to zero violations with the DC clock
  gates reached on their M2 bars (a V1 obstruction over their masters), a
  threshold-voltage ECO for setup, slew and hold on extracted parasitics
  with a second session that keeps only the hold swaps that fresh timing
  confirms and a third for clock-pin slew at TT, fill, extraction and GDS.
  In the full sign-off run (top-signoff-11) rtl (every
  register), electrical, clock-pin slew (58.4 ps at TT), equivalence, DRC,
  LVS, routing, grid, IR drop, power, macros, crossings, exceptions,
  gate-level bench and mutants pass.
- `make gate-v1-report`: the router's V1 cuts against the clock gates' own
  pin cuts on the whole routed die (0 inside a DC gate, 0 under 23 nm
  corner to corner, run top-route-9; 154 and 1 on the fifth pass's route,
  whose 1 was the V1.S.2 marker).
- Own checks on the routed top: flat timing in every mode and corner (all
  met: setup +4.4 ps at SS, hold +1.3 ps at FF, run checks-flat-11), scan
  shift through all 40 chains (top-scan-shift-10), lane and core insertion
  and skew (clk_core skew 79.1 ps, checks-clock-9), layout rules, and the
  crossings' held buses before every load (`make crossing-hold`, the proof that the two hold false paths of the
  crossings need); each fails on its bad input.
- `make handoff` on the routed top of this pass (run handoff-5).

Open (the sign-off misses and the own checks' failures stand in `signoff/pending`):
- Lane crossings at the top: the lane res_toggle outputs miss the 445 ps
  crossing bound by up to 34.1 ps at SS (run top-signoff-11), because the
  lane view's arc from its clock pin (434.5 ps into 12.3 fF) holds the lane's
  own clock latency, which the bound leaves out; flat timing passes them
  (+4.4 ps is the worst of all paths, checks-flat-11). The core's own paths
  meet. The lane of trial lane-signoff-6 (`runs/lane_fourth_pass.patch`:
  sized at 54%, the toggle's register clocked ahead of its leaf buffer
  through a buffer of its own, the south band's east strap kept) has the
  arc at 346.9 ps and passes its own sign-off but the figure record; the
  top is to be rebuilt on it from its views and floorplan: a trial top on
  it reached global route with +26.1 ps of setup in the flow mode, those
  crossings included (die 324.864 x 217.620 um, run top-grt-10), but its
  detailed route did not converge, with most violations in the die's
  north-west corner (run top-route-10).
- Lane port budgets at the top (`tool:` rows): sign-off counts the sample
  inputs and the lanes' scan outputs from the ideal edge because their
  registers are inside the hardened lanes, which gives up to -217.5 ps of hold
  and -214.3 ps of output setup (run top-signoff-11); flat timing, which sees
  those registers, passes both.
- clk_core insertion 386.0 ps against 350 (skew 79.1 ps meets 80). Gate
  trees of five and four buffers (runs top-cts-13 and -14) did not lower the
  latest arrival.
- DRC runs on the 141 of 704 windows of 10 um that sign-off samples; the
  gate V1 report covers the whole die for the one rule class that was
  found (V1.S.2 at the clock gates), and no other rule has been run on
  every window.
- The top's part of `make signoff`, which has not run end to end; its steps
  have run one by one (this pass from the global-route database). The top's
  figures are recorded in `runs/signoff.csv` (top-signoff-11).
- Lane utilization 62.7% routed against 58% (the trial lane above routes at
  58.7%); top's own cells 40,330 synthesized against the plan's 16,000.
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
stage reruns when the content of its inputs changes.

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
