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

The routed top (run top-route-3): eight lane columns along the south edge,
four facing SRAM pairs and the core logic in the north band; the south
channel holds only the port buffers and the sample-clock trunks.

The design is **not signed off**. The lane partition gives SIGNOFF PASS (run
lane-signoff-4, and again from a clean clone through `make signoff`, run
make-signoff-1). The top is routed to zero violations and streamed, and its
full sign-off run gives **SIGNOFF FAIL** with 22 checks passed and eight
failed (run top-signoff-1); every miss stands in `signoff/pending`. Figures
below come from commits `0b2089e` to `4e64be7` and the runs named (the run
table is `runs/runs.csv`, records in `runs/*.rst`; this pass is
`runs/top_second_pass.rst`).

RTL freeze is declared at commit `66cb53d`. The RTL last changed in `6479104`;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lane cells (TIMING_BITS 6) | 20,000 | 19,602 synthesized | lane-signoff-4 |
| top's own cells | 16,000 planned, 48,000 allowed by the size check | 40,574 synthesized | top-signoff-1 (open) |
| block throughput | 256 lane cycles per block | 256.0 | bench workload_a |
| last sample to Farrow word, clk_a | 160 ns | 114.7 ns (120.0 on clk_b) | bench workload_a, workload_b |
| lane sign-off, all checks | SIGNOFF PASS | PASS, 26 checks | lane-signoff-4, make-signoff-1 |
| top sign-off, all checks | SIGNOFF PASS | FAIL: 22 passed; rtl, crossings (mended since, top-crossings-1), macros, ir, slack, clocks, electrical, record failed | top-signoff-1 (open) |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +19.9 ps SS, hold +12.0 ps FF (func_a) | lane-signoff-4 |
| top setup, extracted, 5% OCV | >= 0 | -86.4 ps SS func_a and func_b (79 endpoints), +168.2 ps FF | top-signoff-1, checks-flat-3 (open) |
| top hold, flat with the lanes' netlists | >= 0 | +1.7 ps in func_a and func_b; shift -9.2 ps at FF | checks-flat-3 (open) |
| lane static IR drop | 0.5% (lane's share) | 0.38% VDD, 0.43% VSS | lane-signoff-4 |
| top static IR drop | 2.5% (top's share) | 2.94% VDD at the south channel's east end | top-signoff-1 (open) |
| lane insertion from the lane's pins, SS | 600 ps | 228.1 to 260.2 ps (324.1 to 359.9 ps from the top's port), skew 31.2 ps | checks-clock-2 |
| lane insertion, func_a against func_b | 40 ps | 1.8 ps at most | checks-clock-2 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 357.4 to 452.3 ps from the port, skew 94.9 ps | checks-clock-2 (open) |
| clock-pin slew, TT | 60 ps (sign-off) | 140.1 ps at registers of small gated nets | top-signoff-1 (open) |
| lane utilization | 58% | 58.3% placed, 62.7% routed | lane-place-2, checks-layout-2 (open) |
| channels between partitions | <= 10 um | 5.49 um | checks-layout-2 |
| SLVT share | <= 35% | 27.3% lane, 6.2% top, 22.2% whole design | checks-layout-2 |
| M7 tracks kept free | one third | 10.3% of M7 used, reserve stripes clear | checks-layout-2 |
| top detailed routing | 0 violations | 0 after nine passes, 0 antenna | top-route-3 |
| DRC and LVS, top | pass | pass (DRC on 141 sampled windows) | top-signoff-1 |
| scan shift, all 40 chains, routed top | pass | pass | top-scan-shift-2 |
| mux: shortest lane-clock pulse | >= 444.5 ps | 444.5 ps (routed lane) | lane-signoff-4 |
| mux: worst switch | <= 8 destination cycles | 6.33 clk_a cycles | lane-signoff-4 |
| mutants, top | 26 of 30, 14 of 20 | pass (sign-off's draw) | top-signoff-1 |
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
- Top: synthesis, floorplan, grid to M9 with bumps, scan (8,749 flops in eight
  chains), timing-driven placement with the core's logic kept in the north
  band, the two balanced sample-clock trunks, the core tree, global and
  detailed routing to zero violations, fill, extraction and GDS; equivalence,
  LVS, DRC, grid, routing, power, gate-level bench and mutants pass in the
  full sign-off run.
- Own checks on the routed top: scan shift through all 40 chains, flat timing
  in every mode and corner, lane and core insertion, layout rules; each fails
  on its bad input.

Open (each stands in `signoff/pending`):
- Top setup: -86.4 ps at SS on 79 endpoints (u_fit.coef_col to
  u_regfile.coef_value through a long buffered net). The ECO stage
  (`flow/scripts/top_eco.tcl`, threshold-voltage swaps without new routing)
  is written and off: its trial cleared all but 3 flow-mode endpoints and then
  read a worst slack of -4690.8 ps that is not understood (run top-eco-2).
- Slew: 139 pins over 320 ps (reset synchronizers, scan enables), and clock
  pins of the small gated nets, which the ICG drives directly, at 140 ps
  against 60 ps at TT.
- clk_core insertion 452.3 ps and skew 94.9 ps against 350 and 80.
- Top IR drop 2.94% at the south channel's port buffers against 2.5%.
- rtl: 3,140 registers not shown equal to the RTL, after synthesis removed or
  merged 387; equivalence with the synthesized netlist and the gate-level
  bench pass.
- Lane port budgets at the top: sign-off counts the sample inputs from the
  ideal edge because the registers are inside the lanes (a `tool:` row); flat
  timing reads +1.7 ps hold there. The lanes' scan outputs miss the
  project's 444 ps functional-mode budget, and one res_toggle crossing misses
  the 445 ps bound by 8.7 ps, both because the lane view's arcs hold the
  lane's own clock tree.
- The routed top was placed on a floorplan database that still held the lane
  abstract of before lane-signoff-4 (macros:lef/tfe_lane); the Makefile's
  stamps now chain, so the next build starts from a new floorplan.
- The sign-off record row for the top (a full run with `--record`), the
  exceptions check's two false paths that need the project's proof, and the
  top's part of `make signoff`, which has not run end to end. `make handoff`
  ran on the routed top (run handoff-1).
- Lane utilization 62.7% routed against 58%; top's own cells 40,574 against
  the plan's 16,000.
- Top mutants 0, 7, 9 and 22 are unobservable in the runs; not proved.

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
