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

The routed top (run top-final-3): eight lane columns along the south edge,
four facing SRAM pairs and the core logic in the north band; the south
channel holds the port buffers and the sample-clock trunks.

The design is **not signed off**. The lane partition gives SIGNOFF PASS (run
lane-signoff-4, and again from a clean clone through `make signoff`, run
make-signoff-1). The top was rebuilt from synthesis in a third pass and its
full sign-off run (run top-signoff-3, with `--record`) gives **SIGNOFF
FAIL**: 24 checks pass, among them routing, LVS, IR drop, macros, crossings
and mutants; slack and electrical are open on pending rows; rtl, drc, clocks
and record fail. Those four failed partly on pending rows that the run found
no longer failing (clock-pin slew, the SRAMs' write enables, the record row),
which have since been removed; the rest (189 rtl registers, one DRC marker)
is now in `signoff/pending` with its figure. No full run has been made on
the pending list as it stands now. Figures below come from commits `4e64be7` to
`29dce28` and the runs named (the run table is `runs/runs.csv`, records in
`runs/*.rst`; this pass is `runs/top_third_pass.rst`).

RTL freeze is declared at commit `66cb53d`. The RTL last changed in `6479104`;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| lane cells (TIMING_BITS 6) | 20,000 | 19,602 synthesized | lane-signoff-4 |
| top's own cells | 16,000 planned, 48,000 allowed by the size check | 40,574 synthesized, 55,504 placed and routed | top-signoff-3 (open) |
| block throughput | 256 lane cycles per block | 256.0 | bench workload_a |
| last sample to Farrow word, clk_a | 160 ns | 114.7 ns (120.0 on clk_b) | bench workload_a, workload_b |
| lane sign-off, all checks | SIGNOFF PASS | PASS, 26 checks | lane-signoff-4, make-signoff-1 |
| top sign-off, all checks | SIGNOFF PASS | FAIL: 24 passed; slack, electrical, clocks, rtl, record failed | top-signoff-3 (open) |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +19.9 ps SS, hold +12.0 ps FF (func_a) | lane-signoff-4 |
| top setup, extracted, 5% OCV | >= 0 | views: -10.4 ps SS on 9 lane res_toggle crossings, core paths met; flat: +1.0 ps SS, +183.5 ps FF | top-signoff-3, checks-flat-5 (open) |
| top hold, flat with the lanes' netlists | >= 0 | +2.4 ps in func_a and func_b at FF; shift -12.4 ps at FF | checks-flat-5 (open) |
| lane static IR drop | 0.5% (lane's share) | 0.38% VDD, 0.43% VSS | lane-signoff-4 |
| top static IR drop | 2.5% (top's share) | 1.67% VDD, 1.73% VSS (at the lanes) | top-signoff-3 |
| lane insertion from the lane's pins, SS | 600 ps | 228.1 to 260.2 ps (323.8 to 360.3 ps from the top's port), skew 31.2 ps | checks-clock-4 |
| lane insertion, func_a against func_b | 40 ps | 1.7 ps at most | checks-clock-4 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 362.7 to 469.3 ps from the port, skew 106.6 ps | checks-clock-4 (open) |
| clock-pin slew, TT | 60 ps (sign-off) | met (ICGx8DC on the small gated nets) | top-signoff-3 |
| lane utilization | 58% | 58.3% placed, 62.7% routed | lane-place-2, checks-layout-4 (open) |
| channels between partitions | <= 10 um | 5.49 um | checks-layout-4 |
| SLVT share | <= 35% | 27.3% lane, 6.5% top, 22.2% whole design | checks-layout-4 |
| M7 tracks kept free | one third | 10.3% of M7 used, reserve stripes clear | checks-layout-4 |
| top detailed routing | 0 violations | 0 after fourteen passes, 0 antenna; sign-off's routing check passes | top-route-4, top-signoff-3 |
| DRC and LVS, top | pass | LVS pass; DRC one V1.S.2 marker on 141 sampled windows (open) | top-signoff-3 |
| scan shift, all 40 chains, routed top | pass | pass | top-scan-shift-4 |
| mux: shortest lane-clock pulse | >= 444.5 ps | 444.5 ps (routed lane) | lane-signoff-4 |
| mux: worst switch | <= 8 destination cycles | 6.33 clk_a cycles | lane-signoff-4 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off's draw) | top-signoff-3 |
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
- Top: synthesis, floorplan, grid to M9 with bumps (a row over the south
  channel), scan (8,749 flops in eight chains), timing-driven placement with
  the core's logic kept in the north band, a tie cell per pin, the two
  balanced sample-clock trunks, a scan_en trunk to the lanes, the core tree,
  global routing with repair margins, detailed routing to zero violations, a
  threshold-voltage ECO on extracted parasitics, fill, extraction and GDS. In
  the full sign-off run equivalence, LVS, DRC, routing, grid, IR drop, power,
  macros, crossings, exceptions, gate-level bench and mutants pass.
- Own checks on the routed top: scan shift through all 40 chains, flat timing
  in every mode and corner, lane and core insertion, layout rules, and the
  crossings' held buses before every load (`make crossing-hold`, the proof
  that the two hold false paths of the crossings need); each fails on its bad
  input.

Open (each stands in `signoff/pending`):
- Lane crossings at the top: nine lane res_toggle outputs miss the 445 ps
  crossing bound by up to 10.4 ps at SS, because the lane view's arc from its
  clock pin holds the lane's own clock latency, which the bound leaves out;
  flat timing passes them (+1.0 ps). The core's own paths meet.
- Lane port budgets at the top (`tool:` rows): sign-off counts the sample
  inputs and the lanes' scan outputs from the ideal edge because their
  registers are inside the hardened lanes, which gives up to -217.6 ps of hold
  and -210.4 ps of output setup; flat timing, which sees those registers,
  passes both.
- Slew: 15 pins over 320 ps at SS (26 at FF), worst 329.7 ps on the
  scan-enable pins of the register file's cloned clock gates.
- Flat hold in shift at FF: -12.4 ps from scan_in[33] into one register-file
  flop.
- clk_core insertion 469.3 ps and skew 106.6 ps against 350 and 80.
- rtl: 189 registers not shown equal to the RTL, all behind 21 CORDIC
  registers that synthesis folded as constants. The synthesis hook that keeps
  every register (`TOP_KEEP_REGISTERS=1`, run top-synth-names-1) proves all
  of them on its netlist and places with +17.6 ps flow setup; the back end
  has not yet been rebuilt on it, so it is off by default.
- DRC: one V1.S.2 marker (two V1 cuts 23 nm corner to corner) at
  (199.91, 168.11) um, in one of the 141 windows that the deck sampled.
- The top's part of `make signoff`, which has not run end to end. The top's
  figures are recorded in `runs/signoff.csv` (top-signoff-3). `make
  handoff` ran on the routed top of the second pass (run handoff-1).
- Lane utilization 62.7% routed against 58%; top's own cells 40,574 against
  the plan's 16,000.
- Top mutants: in top-signoff-3 the draw's mutant 7 (the CORDIC's first
  gated clock inverted at one weight gate's clock pin) survived the bench,
  and 0, 9 and 22 were set aside by the command's rule; a bench run that
  catches mutant 7 is open.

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
