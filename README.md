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

The routed top (run top-final-13): eight lane columns along the south edge,
four facing SRAM pairs and the core logic in the north band; the south
channel holds the port buffers and the sample-clock trunks.

The design is **not signed off**. The lane partition gives SIGNOFF PASS on
the lane sized at 54% (run lane-signoff-7, with its record, and again from
a clean clone in lane-signoff-8). The top of the eighth pass is built by the
flow of commit `73fc4ee`: the floorplan's M7 reserve of `b9a1b90` (33.9% of
the tracks), a balance step after the core clock tree (`5fe27d8`), which
brings every leaf of the tree to the latest one's register arrival with
buffers in front of it, so that clk_core's skew at SS falls from 84.4 ps to
33.4 ps (checks-clock-11, checks-clock-13), and a hold ECO target of 10 ps
that covers flat timing's port paths. Its full sign-off run (run
top-signoff-17, in a scratch worktree) gave 27 checks passed, slack open on
the command's `tool:` rows alone (`signoff/pending`), and levels failed
because that folder held no run of the lane's own, which also left the
lanes' power out of its power and IR figures. Run again in the repository's
build (top-signoff-17b), levels, power (193.6 mW) and IR (1.75% VDD, 1.79%
VSS) pass. So every check of the command passes on this top but slack,
which is open on `tool:` rows only: **SIGNOFF OPEN**, as for the build
before the balance step (top-signoff-16, one full run, 28 passed). The
top's figures below come from the build of commit `73fc4ee` (top-final-13)
and the runs named; the lane's from commit `34092e7`. The run table is
`runs/runs.csv`, the records `runs/*.rst` (this pass: `runs/eighth_pass.rst`),
the sign-off record `runs/signoff.csv` (written by top-signoff-16; the record of
top-signoff-17 was not kept, since its power figure left the lanes out).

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
| top's own cells | 16,000 planned, 48,000 allowed by the size check | 40,314 synthesized, 50,398 routed | top-signoff-17, checks-layout-14 (open) |
| block throughput | 256 lane cycles per block | 256.0 | bench workload_a |
| last sample to Farrow word, clk_a | 160 ns | 114.7 ns (120.0 on clk_b) | bench workload_a, workload_b |
| lane sign-off, all checks | SIGNOFF PASS | PASS, 26 checks; 27 with the record compared | lane-signoff-7, lane-signoff-8 |
| top sign-off, all checks | SIGNOFF PASS | OPEN: every check passes but slack, open on `tool:` rows only (27 passed in the full run in a scratch folder, whose levels check lacked the lane's run; levels, power and IR pass in the repository's build) | top-signoff-17, top-signoff-17b (open) |
| lane setup/hold, extracted, 5% OCV | >= 0 | setup +9.0 ps SS, hold +13.9 ps FF (func_a) | lane-signoff-7 |
| top setup, extracted, 5% OCV | >= 0 | views: core paths and the lane res_toggle crossings met in every mode; scan_out output setup -193.4 ps on a `tool:` row; flat: +2.7 ps SS (shift, the scan_en port), +11.2 ps in func_a, +202.5 ps FF | top-signoff-17, checks-flat-15 |
| top hold | >= 0 | flat with the lanes' netlists: +39.8 ps at SS, +10.4 ps at FF in func_a and func_b, 0.0 ps at FF in shift (an input port's path to u_packet.accepting); views: the lanes' sample and scan inputs -223.1 ps on `tool:` rows, the rest met | checks-flat-15, top-signoff-17 |
| lane static IR drop | 0.5% (lane's share) | 0.37% VDD, 0.36% VSS | lane-signoff-7 |
| top static IR drop | 2.5% (top's share) | 1.75% VDD, 1.79% VSS | top-signoff-17b |
| lane insertion from the lane's pins, SS | 600 ps | 236.9 to 281.2 ps (333.9 to 382.0 ps from the top's port), skew 41.6 ps | checks-clock-13 |
| lane insertion, func_a against func_b | 40 ps | 3.9 ps at most | checks-clock-13 |
| clk_core insertion and skew, SS | 350 ps, 80 ps | 312.5 to 345.9 ps from the port, skew 33.4 ps | checks-clock-13 |
| clock-pin slew, TT | 60 ps (sign-off) | 56.6 ps | top-signoff-17 |
| lane utilization | 58% | 58.7% routed (60% allowed by the check) | checks-layout-14 |
| channels between partitions | <= 10 um | 5.508 um | checks-layout-14 |
| SLVT share | <= 35% | 27.5% lane, 9.4% top, 23.5% whole design | checks-layout-14 |
| M7 tracks kept free | one third | 10.5% of M7 used (503 um of signal wire), the 28 reserve stripes clear; they hold 33.9% of the tracks | checks-layout-14, top-floorplan-2 |
| top detailed routing | 0 violations | 0 after eight passes; sign-off's routing check passes | top-route-14, top-signoff-17 |
| DRC and LVS, top | pass | LVS pass; DRC pass on the 152 of 759 windows that sign-off samples; the gate V1 report reads 0 on the whole die | top-signoff-17, checks-gate-v1-5 |
| scan shift, all 40 chains, routed top; lane chains | pass | pass; pass | top-scan-shift-13, lane-checks-8 |
| mux: shortest lane-clock pulse | >= 444.5 ps | 444.5 ps (routed lane) | lane-checks-8 |
| mux: worst switch | <= 8 destination cycles | 6.33 clk_a cycles | lane-checks-8 |
| mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off's draw) | top-signoff-17 |
| coverage, lines and branches | 90% | top 99.0% and 99.1%, lane 100% | top-function-2, lane-signoff-7 |

## Closed and open

Closed at this commit:
- Specification, interface page, design-review table and reference model
  (`doc/`, `model/`).
- RTL of both levels, frozen, and a self-checking bench, passing under the
  sign-off command at both levels on RTL and on the final netlists, with
  coverage and mutants in CI.
- Lane: the whole flow to GDS and views, sized at 54% so that it routes at
  58.7% of its core, SIGNOFF PASS with its record (lane-signoff-7, and
  lane-signoff-8 from a clean clone, whose lane equals it byte for byte);
  scan shift and the clock mux check pass on it (lane-checks-8).
- Top: synthesis that keeps every register, floorplan with the band at 42%
  and a third of the M7 tracks reserved, grid to M9 with bumps (a row over
  the south channel), scan (8,816 flops in eight chains), timing-driven
  placement at a density of 0.70 with the core's logic kept in the north
  band, a tie cell per pin, the two balanced sample-clock trunks, a scan_en
  trunk to the lanes, the core tree in SLVT with every gated net driven by
  its own clock gate, a step that moves far leaf sinks to a nearer leaf, a
  balance step that pads every early leaf of the core tree to the latest
  one's arrival, hold repair of the tree stage with the kit's delay cells,
  global routing with repair margins, the band's M5 straps cut back beside
  the lanes' north pins, detailed routing to zero violations with the DC
  clock gates reached on their M2 bars, a threshold-voltage ECO for setup,
  slew and hold on extracted parasitics (with a session that keeps only the
  hold swaps that fresh timing confirms and one for clock-pin slew at TT),
  fill, extraction and GDS. In the full sign-off run (top-signoff-17) every
  check of the command passes but slack, whose misses are all on `tool:`
  rows (with levels, power and IR judged in the repository's build,
  top-signoff-17b).
- The lane res_toggle crossings at the top meet the 445 ps bound in every
  mode (top-signoff-17): the lane's toggle register is clocked ahead of its
  leaf buffer.
- Own checks on the routed top of this commit's flow (top-final-13): flat
  timing in every mode and corner (all met: setup +2.7 ps at SS, hold
  0.0 ps at FF, both in shift on port paths; run checks-flat-15), scan
  shift through all 40 chains (top-scan-shift-13), lane insertion and skew
  and clk_core insertion and skew, all met (checks-clock-13), layout rules
  (checks-layout-14), the gate V1 report (checks-gate-v1-5), and the crossings' held buses before every load
  (`make crossing-hold`, the proof that the two hold false paths of the
  crossings need); each fails on its bad input.
- `make handoff` on the routed top (run handoff-8).
- `make signoff` from a clean clone, run end to end on the flow before the
  balance step (make-signoff-1, 4 h 45 min): MAKE SIGNOFF FAIL on the top's
  sign-off (OPEN on the `tool:` rows) and on clk_core's skew, which the
  balance step has since closed; its other twelve steps pass, and its lane
  and top equal the builds of lane-signoff-7 and top-final-11. Until the
  `tool:` rows clear, `make signoff` cannot pass.

Open (the sign-off misses stand in `signoff/pending`):
- The sign-off record `runs/signoff.csv` is that of top-signoff-16 (the
  build before the balance step), since the full run on this build
  (top-signoff-17) ran in a scratch folder without the lane's run and
  wrote its power as 77.1 mW; this build's figures lie within its 2%
  (cell area 8,098.8 against 8,055.2 um2, power 193.6 against 193.5 mW).
- Lane port budgets at the top (`tool:` rows): sign-off counts the lanes'
  sample and scan inputs and their scan outputs from the ideal edge because
  their registers are inside the hardened lanes, which gives up to -223.1 ps
  of hold and -193.4 ps of output setup (top-signoff-17; `signoff` 1.6d
  gave the same figures on every build since top-signoff-12); flat timing,
  which sees those registers, passes both (checks-flat-15).
- DRC runs on the windows that sign-off samples; the gate V1 report covers
  the whole die for the one rule class that was found (V1.S.2 at the clock
  gates), and no other rule has been run on every window.
- Top's own cells: 40,314 synthesized against the plan's 16,000.
- The balance step costs hold: the tree stage's repair took 4,756 hold
  buffers against 3,863 before it (top-cts-21), since the free registers
  now capture later; and the shift-mode path from the scan_en port through
  its buffer chain read -28.9 ps at global route (top-grt-15), which the
  ECO on the routed database recovered (+11.2 ps, top-final-12).
- Thin margins in flat timing on port paths in shift: +2.7 ps of setup at
  SS (scan_en) and 0.0 ps of hold at FF (checks-flat-15). Flat timing
  counts a port's budget from a mean clock arrival that takes in the lanes'
  registers, 7.4 ps earlier than the flow's sessions, which see the lanes
  as macros; the hold ECO's target of 10 ps covers that gap, with little
  to spare.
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
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels and every own check, and writes the hand-off; passes only on SIGNOFF PASS at both levels; about 4 h 45 min (make-signoff-1) |

The SDCs set no `set_max_transition -clock_path`, so no clock-pin slew check
of our own is needed; `clock-check` says so in its output.

Build products go to `build/`, which may be a link to a cache folder. Every
stage reruns when the content of its inputs changes. The top's stages whose
result depends on the thread count run at a pinned one: placement at 6
(`TOP_PLACE_THREADS`), the clock tree and global route at 4
(`TOP_CTS_THREADS`, `TOP_GRT_THREADS`), detailed route and the ECO at 12
(`TOP_ROUTE_THREADS`); the rebuild on `b9a1b90` repeated top-place-9 and
top-cts-19 instance for instance, and `make signoff` from a clean clone
repeated the lane's database and the top's netlist and DEF byte for byte
(make-signoff-1).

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
