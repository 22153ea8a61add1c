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

![placed top](runs/courser_tfe_placed.png)

The placed top (run top-place-4): eight lane columns along the south edge,
four facing SRAM pairs and the core logic in the north band.

The design is **not signed off**. The lane partition gives SIGNOFF PASS
(run lane-signoff-4). The top is placed, has its clock trees and is globally
routed with no overflow, but its detailed routing was stopped after two passes
at 5,839 violations, so it has no routed database, GDS or sign-off run yet.
Figures below come from commits `0b2089e` to `66cb53d` and the runs named (the
run table is `runs/runs.csv`, records in `runs/*.rst`).

RTL freeze is declared at commit `66cb53d`. The RTL last changed in `6479104`;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lane cells (TIMING_BITS 6) | 20,000 | 19,602 synthesized | lane-signoff-4 |
| top's own cells | 16,000 planned, 48,000 allowed by the size check | 40,590 synthesized | top-place-4 (open) |
| block throughput | 256 lane cycles per block | 256.0 | bench workload_a |
| last sample to Farrow word, clk_a | 160 ns | 114.7 ns (120.0 on clk_b) | bench workload_a, workload_b |
| lane sign-off, all checks | SIGNOFF PASS | PASS, 26 checks | lane-signoff-4 |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +19.9 ps SS, hold +12.0 ps FF (func_a) | lane-signoff-4 |
| lane static IR drop | 0.5% (lane's share) | 0.38% VDD, 0.43% VSS | lane-signoff-4 |
| lane insertion from the lane's pins, SS | 600 ps with the top's trunk | 232.9 to 266.3 ps, skew 31.2 ps | lane-signoff-4 |
| lane insertion, func_a against func_b | 40 ps | 2.3 ps (lane), 3.0 ps (top trunks) | lane-signoff-4, top-grt-3 |
| sample trunks at the lane pins, SS | one insertion at every lane | 113.3 to 113.8 ps (estimate) | top-cts-4 |
| top clk_core setup at 1.0 GHz | >= 0 | -1.9 ps placed (func_a), -15.1 ps flow mode at global route | top-place-4, top-grt-4 (open) |
| clk_core insertion and skew | 350 ps, 80 ps | 372.9 to 630.1 ps, skew 257.2 ps | top-cts-4 (open) |
| lane utilization | 58% | 58.3% placed, 62.6% routed | lane-place-2, checks-layout-1 (open) |
| channels between partitions | <= 10 um | 5.49 um | top-floorplan-1 |
| SLVT share | <= 35% | 27.2% (lane), 12.6% (top, trial build) | checks-layout-1 |
| M7 tracks kept free | one third | 33.7% | top-floorplan-1 |
| top static IR drop | 2.5% (top's share) | 0.80% at floorplan, SRAMs only (estimate) | top-floorplan-1 |
| mux: shortest lane-clock pulse | >= 444.5 ps | 444.5 ps (routed lane) | lane-signoff-4 |
| mux: worst switch | <= 8 destination cycles | 6.33 clk_a cycles | lane-signoff-4 |
| mutants, top | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top-function-2 |
| coverage, lines and branches | 90% | top 99.0% and 99.1%, lane 100% | top-function-2, lane-function-1 |

## Closed and open

Closed at this commit:
- Specification, interface page, design-review table and reference model
  (`doc/`, `model/`).
- RTL of both levels, frozen, and a self-checking bench of twelve runs,
  passing under the sign-off command at both levels, with coverage and
  mutants in CI.
- Lane: synthesis, floorplan, power grid, scan (four chains, each ending on a
  reset flop), placement, clock tree, routing, GDS and views written one
  corner per session; SIGNOFF PASS in its full run.
- Top: synthesis, floorplan, grid to M9 with bumps, scan (8,749 flops in eight
  chains), timing-driven placement, the two balanced sample-clock trunks, the
  core tree, repair at both corners and global routing with no overflow.
- Own checks: four-state reset check, scan shift through all 40 chains of the
  placed top with the routed lane in every lane, the clock-mux check on the
  routed lane. The flat-timing, clock and layout checks are written and fail on
  their bad inputs; they have run only on trial inputs (`runs/own_checks_routed.rst`).

Open (each stands in `signoff/pending` or below):
- The top's detailed routing, GDS and full sign-off. Detailed routing takes
  about 20 minutes a pass at 8 threads and was stopped after two passes
  (`runs/top_first_route.rst`).
- The core clock tree misses 350 ps and 80 ps. Core cells placed in the south
  channel and beside the lanes lengthen the gated branches, and the SRAM clock
  pins come last. A placement with soft blockages over those channels is the
  next run.
- Lane port budgets at the top: the SDC's clock reference skips hardened
  blocks, so at the top the sample and Farrow budgets count from the ideal
  clock edge, and the global-route report reads -357.6 ps hold on
  `lane1_smp_valid` and -300 ps setup on the Farrow outputs that the lanes
  never see (`runs/top_back_end.rst`). Flat timing, which reads the lanes as
  netlists, measures them against the lane registers. If the full sign-off run
  shows the same, the item goes into `signoff/pending` as a tool item.
- Packet outputs at global route miss setup by up to 510 ps, because their
  budget counts from a core tree that is spread this wide.
- Lane utilization 62.6% routed against the plan's 58%, and the top's own
  cells (40,590) against the plan's 16,000.
- Flat timing, the clock check and the layout check on the routed top;
  `make signoff` and `make handoff` have not run end to end.
- Top mutants 0, 7, 9 and 22 change no output in the runs and were not proved
  equivalent (`runs/top_bench_mutants.rst`).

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
| `make xcheck scan-shift scan-shift-top mux-check` | reset unknowns, scan shift through the lane's and the top's chains, the clock mux |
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
