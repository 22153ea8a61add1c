run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lane-place-1,2026-12-24,238ad87,tfe_lane,detailed placement,26.8,0,10.3,,,2511,19617,"func_a at SS, ideal clocks, placement parasitics; flow mode +1.6 ps"
lane-early-1,2026-12-24,238ad87,tfe_lane,early sign-off,,,,,,2511,19617,"FAIL: sdc and constrained, scan and shift ports without budgets, scan_clk without a delay in func modes"
lane-early-2,2026-12-24,238ad87,tfe_lane,early sign-off,,,,,,2511,19617,"SIGNOFF PARTIAL, no failing item"
lane-place-2,2026-12-24,238ad87,tfe_lane,detailed placement,26.8,0,6.0,,,2511,19616,"rebuild on the current RTL and constraints; func_b +369.9 ps, shift +293.2 ps; early PARTIAL"
top-floorplan-1,2026-12-24,0f0ab82,courser_tfe,floorplan,,,,,,64942,40998,"die 315.648 x 205.740 um from lane abstract 33.102 x 141.480; floorplan check passed after the M9 strap order fix; IR at floorplan, SRAMs 5 mW each: 0.797 % of 0.70 V against 2.5 %"
top-place-1,2026-12-24,0f0ab82,courser_tfe,detailed placement,-309.2,-334948.2,152.3,,,6382,44515,"flow mode at SS with lane views; worst is clk_a port to a lane pin timed against clk_b in the view; clk_core registers untimed (ICG enable held by test_mode case analysis); area is the top's own cells"
own-checks-1,2026-12-24,8aa701c,courser_tfe,RTL reset unknowns,,,,,,,,"xcheck PASS on RTL; trial with the placed lane netlist: scan_out unknown after reset (chains end on unreset flops), open"
own-checks-2,2026-12-24,8aa701c,tfe_lane,detailed placement,,,,,,,,"scan shift PASS, chains 316/317/317/317; mux check PASS, 200 selects each way, min pulse 444.5 ps, worst switch 6.33 clk_a cycles"
top-place-2,2026-12-24,088f7b1,courser_tfe,detailed placement,-762.8,-221985.9,30.6,,,6309,44627,"func_a at SS with per-mode lane views; clk_core now timed, worst in the fit multiplier (RTL); func_b the same, shift +170.8 ps; flow mode TNS -231130.7 ps; 35 slew misses left"
top-early-1,2026-12-24,088f7b1,courser_tfe,early sign-off,,,,,,6309,44627,"SIGNOFF PARTIAL, no failing item, on the synthesized netlist and on the placed database; before: sdc failed on the SRAM derate"
lane-cts-1,2026-12-24,0f0ab82,tfe_lane,clock tree,6.5,0,-4.8,,,,22020,"mux left 98 um up the column; clk_a pin to OR3 223 ps, latest register 408 ps (SS, placement estimate); 2243 hold buffers"
lane-cts-2,2026-12-24,0f0ab82,tfe_lane,clock tree,-3.2,-33.9,7.4,,,,,"mux moved to the clock pins, but CTS moved the OR3 back to 78 um; mux still 223 ps; 2083 hold buffers"
lane-cts-3,2026-12-24,0f0ab82,tfe_lane,clock tree,-5.2,-66.8,9.7,,,,21648,"mux FIRM at the south centre, tree on the OR3 net and the gated nets only; mux 72 ps, latest register 295 ps; 1899 hold buffers; flow mode"
lane-grt-1,2026-12-24,0f0ab82,tfe_lane,global route,-7.8,-300.4,14.6,0,,,,"flow mode, misses on scan_en only; func_a +7.2 ps SS, hold +14.6 ps FF; SE slew 327/320 ps"
lane-signoff-1,2026-12-24,0f0ab82,tfe_lane,sign-off,14.5,0,14.2,0,0,2699.1,21726,"SIGNOFF FAIL: bench lacked the SRAM model; SE slew 324.7/320 ps at FF; clk_a and clk_b without port buffer or tree; no signoff.csv; insertion 225-251 ps SS, skew 26 ps"
lane-signoff-2,2026-12-24,0f0ab82,tfe_lane,sign-off,2.3,0,12.8,0,0,2700.7,21734,"SIGNOFF FAIL: bench reset_lane (lane 0 no word at 9948.9 ns), ir 0.505% VDD and 0.519% VSS against 0.5%; insertion 245-276 ps SS, skew 28 ps, 14.3 mW"
top-pipeline-1,2026-12-24,a70afe6,courser_tfe,detailed placement,-74.4,-433.9,30.6,,,6370,44054,"func_a at SS after re-pipelining the estimator, register file and packet engine (this change on a70afe6); func_b the same, shift +207.0 ps; 12 failing endpoints: 10 CORDIC steps, 2 register read bits; before -762.8 / -221985.9"
lane-grt-2,2026-12-24,e3cb199,tfe_lane,global route,,,,140,,,,"trial on a copy of the flow, not landed; M5 straps at 2.7 um, Farrow block at the south pins, middle register halfway, chains ending on reset flops; 25% derating left 140 overflow on M3 and M5 in a band 5 um above the south pins"
lane-grt-3,2026-12-24,e3cb199,tfe_lane,global route,,,,26,,,,"trial on a copy of the flow, not landed; same placement, 20% derating; 26 overflow left in the same band"
lane-grt-4,2026-12-24,e3cb199,tfe_lane,global route,3.9,0,11.6,0,,,,"trial on a copy of the flow, not landed; 10% derating, no overflow; flow mode -43.1 ps before repair, 54 hold buffers; func_a +8.3 ps SS setup, +11.0 ps FF hold; scan shift and mux check pass on this database"
lane-bench-3,2026-12-24,e3cb199,tfe_lane,sign-off,,,,,,,,"trial on a copy of the flow, not landed; signoff --only bench: 17 of 17 bench runs pass, reset_lane included; the stale pending row was removed"
lane-route-3,2026-12-24,e3cb199,tfe_lane,detailed route,,,,0,1,,,"trial on a copy of the flow, not landed; stopped after 52 minutes in the 14th iteration at 1 violation (6353 at the start, 3 to 12 in the last four); 10% derating leaves the south band to the router; no routed database"
lane-xcheck-2,2026-12-24,e3cb199,tfe_lane,global route,,,,,,,,"trial on a copy of the flow, not landed; four-state check of the top RTL with the lane netlist of 5_1_grt: XCHECK PASS, no unknown scan_out"
top-place-3,2026-12-24,0b2089e,courser_tfe,detailed placement,-372.9,-1698512.5,7.4,,,50117,,"trial before the last SDC change of this commit: scan flops and chains, timing-driven placement, taller band; flow mode timed scan_en into 8,749 SE pins at 1 GHz (8,496 failing endpoints); func_a -163.7 ps on the register read path"
top-place-4,2026-12-24,0b2089e,courser_tfe,detailed placement,-1.9,-5.5,14.1,,,50077,,"func_a at SS (func_b the same, shift +261.7 ps); flow mode -10.4 ps / TNS -308 ps with scan_en on scan_clk; 8,749 scan flops in 8 chains of 1,093-1,094; core 60% of the free area; worst on the register read path (member to read_data)"
top-scan-shift-1,2026-12-24,a36ba21,courser_tfe,detailed placement,,,,,,,,"make scan-shift-top on 3_place.odb of top-place-4 with the routed lane 6_final.odb in all eight lanes: SCAN SHIFT PASS, 40 chains of 316-317 (lanes) and 1093-1094 (top), 18,885 flops; self-test with chain 32 shortened by five flops fails (first bit after 1088 cycles, 79 of 128 wrong); 12 to 13 minutes, 6 per simulation"
checks-flat-1,2026-12-24,4229888,courser_tfe,detailed placement,-276.3,-36904.3,-379.9,,,,,"make flat-timing on development inputs, not a result: placed top without clock tree or top parasitics over the routed lane; func_a SS; lanes +2.3 ps setup and +38.7 ps hold, top's registers fail on the missing tree"
checks-flat-2,2026-12-24,4229888,courser_tfe,clock tree,2.3,0,-49.0,,,,,"flat sessions on development inputs, not a result: top after its clock tree, no top parasitics; func_a SS; hold -49.0 ps between receivers and estimator on clk_core (SS), -40.3 ps at FF; clk_core 423 ps insertion, 142 ps skew; lane clocks 312.5 ps mean from the port, modes within 1.7 ps; with an estimated top SPEF 498 trunk nodes were not found (trunk buffers named as their nets)"
checks-layout-1,2026-12-24,4229888,tfe_lane,detailed route,,,,,,2701,21734,"make layout-check: lane utilization 62.6% against 60% (58.3% at placement, 62.5% after the clock tree and its repair); SLVT 27.2% of lane cells; top checks ran on the placed top only"
top-mutants-3,2026-12-24,4229888,courser_tfe,sign-off,,,,,,,,"signoff --only mutants -j 4, bench as landed: 25 of 30 over all modules (26 needed), control 18 of 20; survivors 0 7 9 16 22; 771 s"
lane-coverage-1,2026-12-24,4229888,tfe_lane,sign-off,,,,,,,,"signoff --only coverage -j 3: lines 100% (126 of 126), branches 100% (40 of 40), no exclusion; 264 s"
top-coverage-1,2026-12-24,4229888,courser_tfe,sign-off,,,,,,,,"signoff --only coverage -j 4 with the new history-read runs: lines 98.99% (780 of 788), branches 99.06% (316 of 319), no exclusion; mailbox kept word and packet default arm not reached; 283 s"
top-function-1,2026-12-24,4229888,courser_tfe,sign-off,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 4 with the new runs: bench 12 of 12 pass, 26.0 s of simulation in all; mutants 26 of 30 and 18 of 20, 16 caught; FAIL only on the stale pending row, removed; 18.9 min"
lane-function-1,2026-12-24,4229888,tfe_lane,sign-off,,,,,,,,"signoff --only lock,design,bench,coverage,mutants -j 3: PARTIAL, no failing item; coverage 100% and 100%, mutants 30 of 30 and 18 of 20; 13.0 min"
top-function-2,2026-12-24,4229888,courser_tfe,sign-off,,,,,,,,"CI's top command after the pending row was removed, signoff --only lock,design,bench,coverage,mutants -j 4: PARTIAL, no failing item; bench 12 of 12, 20.0 s of simulation; lines 98.99%, branches 99.06%; mutants 26 of 30 and 18 of 20; 16.5 min"
lane-cts-4,2026-12-24,4229888,tfe_lane,clock tree,,,,,,,,"FAIL: the tree's buffers, moved onto the M5 strap pairs straight after the tree builder, kept its off-row y (DPL-0033, 80 cells not site aligned); the move now puts each buffer on its nearest row in that row's orientation"
lane-grt-5,2026-12-24,4229888,tfe_lane,global route,13.0,0,13.9,0,,,,"func_a SS setup and FF hold at global route, 25% derating; M5 straps at 2.7 um above the south band and 5.4 um in it, 81 clock buffers on strap pairs, Farrow block y 6.2-8.1 um, middle register y 70.5-72.9 um; flow mode -6.6 ps on scan_en to SE only"
lane-route-5,2026-12-24,4229888,tfe_lane,detailed route,,,,0,0,,,"32 minutes at 6 threads on a busy machine; 5924 violations at the start, 0 after six iterations; 107,079 um, 214,390 vias"
lane-signoff-3,2026-12-24,4229888,tfe_lane,sign-off,19.9,0,12.0,0,0,2702.2,21762,"SIGNOFF FAIL only on the two ir pending rows, which no longer failed: drop 0.38% VDD (2.67 mV) and 0.43% VSS (2.98 mV at place622, east end of the south band); insertion 232.9-264.0 ps SS from clk_a, skew 31 ps, 14.5 mW"
own-checks-3,2026-12-24,4229888,tfe_lane,sign-off,,,,,,,,"on 6_final.odb of lane-route-5: scan shift PASS, chains 316/317/317/317; mux check PASS, 200 selects each way, min pulse 444.5 ps, worst switch 6.33 clk_a cycles; self-tests failed as intended"
lane-xcheck-3,2026-12-24,4229888,tfe_lane,sign-off,,,,,,,,"four-state check of the top RTL with the routed lane netlist (6_final.v) in every lane, --cell-models, 0.4 us: XCHECK PASS, no unknown scan_out; self-test without resets FAIL as intended (17 unknowns)"
lane-place-3,2026-12-24,4229888,tfe_lane,detailed placement,,,,,,,,"FAIL, not kept: placement blockage on the south band's east stub also covered the row end caps (DPL-0033, placed in rows check)"
lane-grt-6,2026-12-24,4229888,tfe_lane,global route,-6.2,-6.4,13.9,0,,,,"not kept, not routed: the blockage east of x 29.7 um in the south band pushed the east sample inputs' buffers west; func_a SS -6.2 ps at smp_data[117] to u_round.beat[117] (five hold buffers); flow scripts returned to lane-grt-5"
lane-signoff-4,2026-12-24,4229888,tfe_lane,sign-off,19.9,0,12.0,0,0,2702.2,21762,"SIGNOFF PASS, 26 checks, on the database of lane-route-5 after the two ir pending rows were removed; drop 0.38% VDD, 0.43% VSS; func_b and shift +146.7 ps SS; bench 17 of 17, DRC and LVS pass"
top-cts-1,2026-12-24,4229888,courser_tfe,clock tree,-321.1,-101062.9,-214.3,,,,,"placed top of top-pipeline-1, routed-lane views; trunks: clk_a 113.3-113.8 ps at the 8 lane pins, scan_clk 130.7-131.1 ps (SS, placement estimate); clk_core 313.6-661.7 ps SS, skew 348 ps (gates on their own tree, delay buffers to the slowest branch); stopped in setup repair"
top-cts-2,2026-12-24,4229888,courser_tfe,clock tree,-317.9,-98556.6,-214.5,,,,,"196 gate clones, SRAM clocks on leaf nets; clk_core 334.6-577.5 ps SS, skew 242.9 ps; 3704 hold misses from lane ports timed against the ideal edge (worst u_lane1/smp_valid); stopped in hold repair"
top-cts-3,2026-12-24,4229888,courser_tfe,clock tree,-301.0,-65752.3,7.7,,,7482,49747,"lane-port hold and gate test enables left out of flow repair; 3181 hold buffers; clk_core 334.6-577.5 ps SS (207.3-374.2 FF), skew 242.9/166.9 ps; WNS at lane6_frw_word[2], a lane-port setup artefact; 7 min 42 s"
top-grt-1,2026-12-24,4229888,courser_tfe,global route,,,,,,,,"15% off M2-M7; stopped after 14 congestion passes (about 12 min), router removing double spacing from 2087 clock nets one at a time"
top-grt-2,2026-12-24,4229888,courser_tfe,global route,,,,703,,,,"trial, rules removed, 15% off every layer, 5 passes with -allow_congestion: M4 412, M6 208, M2 75, M5 8, all in the north band x 120-240 um"
top-grt-3,2026-12-24,4229888,courser_tfe,global route,-22.6,-68.5,16.0,0,,7542,50163,"flow mode after repair, worst of SS and FF; full capacity on M2 M4 M6, 10% off M3 M5 M7; -71.2 ps before repair; 28 slew misses (scan enable into CORDIC gate clones); 17.5 min with 7.5 min pin access"
top-route-1,2026-12-24,4229888,courser_tfe,detailed route,,,,0,7621,,,"still running at the report: 26896 violations after pass 0 (M2-M4: eolKeepOut, shorts, spacing), 8770 after pass 1, 7621 after pass 2, about 26 min a pass at 6 threads, 17 GB; pin access 7.5 min; stopped in the fourth pass at 5,027 violations (about 26 min a pass at 6 threads), on a trial placement that the current flow no longer makes"
top-grt-timing-1,2026-12-24,4229888,courser_tfe,global route,-510.1,-78302.6,-357.6,0,,7542,50163,"top_report_final.tcl per mode and corner on 5_1_grt with router parasitics, func_a SS: clk_a at lane pins 124.3-128.3 ps (spread 3.9), clk_b 123.9-127.3 (func_b), a-b within 3.0 ps per lane; FF 77.4-80.4 / 76.2-79.3; clk_core 349.3-605.1 ps SS, 219.4-401.9 FF; worst setup pkt_out_valid, worst hold lane1_smp_valid (lane-port reference artefact)"
top-cts-4,2026-12-24,66cb53d,courser_tfe,clock tree,-4.7,-17.9,15.5,,,,,"placed top of top-place-4; flow mode after repair, worst of SS and FF; clk_a at the lane pins 113.3-113.8 ps and scan_clk 130.7-131.1 ps at SS (placement estimate); clk_core 372.9-630.1 ps at SS, skew 257.2 ps, latest at the SRAM clock pins"
top-grt-4,2026-12-24,66cb53d,courser_tfe,global route,-15.1,-150.3,15.3,0,,,58821,"flow mode after repair, worst of SS and FF; zero overflow; 5 slew misses left on cloned CORDIC gate test enables (up to 329.7 ps against 320)"
top-route-2,2026-12-24,66cb53d,courser_tfe,detailed route,,,,0,5839,,,"8 threads; 26,067 violations after the first pass and 5,839 after the second (about 20 minutes a pass, 20 GB); stopped in the third pass to free the cores, so no routed top in this run"
top-views-5,2026-12-24,837198a,courser_tfe,floorplan,,,,,,,,"lane views of lane-signoff-4 (12 sessions, one corner each), floorplan again on the new LEF; 2 min 21 s"
top-place-5,2026-12-24,e9ebb5c,courser_tfe,detailed placement,-3.6,-3.6,11.3,,,,,"soft blockage over the south channel, density 0.74 (0.66 minimum feasible); below the lanes' north edge only the 2,320 port buffers and taps remain (5,867 before, 412 CORDIC flops among them); flow mode at SS; 9 min at 8 threads"
top-cts-5,2026-12-24,e9ebb5c,courser_tfe,clock tree,-13.6,-92.4,-9.2,,,,,"not kept: clock-tree script of top-cts-4 on top-place-5, 8 threads; clk_core 326.7-521.0 ps at SS, skew 194.3 ps, latest the SRAM clock pins hung on leaf nets up to 61.5 um away; flow mode after repair, worst of SS and FF"
top-grt-5,2026-12-24,e9ebb5c,courser_tfe,global route,-14.0,-418.3,-16.1,0,,,,"not kept: global route of top-cts-5; flow mode after repair"
top-cts-6,2026-12-24,e9ebb5c,courser_tfe,clock tree,-15.1,-323.2,13.6,,,,,"trial: each SRAM clock on a BUFx12f of its own beside the SRAM, fed from the input net of the nearest ungated leaf; clk_core 326.6-474.2 ps at SS, skew 147.6 ps (104.0 at FF); 4 threads"
top-cts-7,2026-12-24,1c362c1,courser_tfe,clock tree,-13.6,-73.2,-6.2,,,,,"kept: top-cts-6 plus the 234 gated nets of at most 16 registers left to their clock gate (set_cts_config -skip_nets); clk_core 317.1-462.7 ps at SS, skew 145.6 ps; 197.7-294.9 ps at FF, skew 97.2 ps; 4 threads, 13 min"
top-grt-6,2026-12-24,1c362c1,courser_tfe,global route,-24.2,-104.4,12.6,0,,,,"global route of top-cts-7, zero overflow; flow mode after repair, worst of SS and FF; worst paths: u_fit.coef_col to u_regfile.coef_value (-24.2 ps), lane res_toggle to the toggle synchronizer's max_delay (-14.0 ps, lane view's own clock latency in the data path), scan_en to SE on scan_clk (-8.4 ps); 23.7 min at 8 threads"
make-signoff-1,2026-12-24,e9ebb5c,tfe_lane,sign-off,19.9,0,12.0,0,0,2702.2,21762,"make signoff in a clean clone, SIGNOFF_THREADS=4 at low priority beside the top's runs: lane-build from synthesis to GDS and views in 69 min, its 5_1_grt.odb, 6_final.v and 6_final.def byte for byte those of lane-route-5; lane sign-off SIGNOFF PASS, 26 checks, 3,120 s; stopped in top-build to free the cores, so the top's part of make signoff did not run"
top-route-3,2026-12-24,1c362c1,courser_tfe,detailed route,,,,0,0,,,"detailed route of top-grt-6 at 12 threads: 26,751 violations after the first pass, 5,918, 4,886, 337, 77, 22, 12, 12, then 0 after the ninth; 0 antenna violations (the kit has no antenna rules); 473,150 um of wire, 639,794 vias; 64 min with 4.7 min pin access, 21.7 GB peak; flow mode on extracted wiring before the ECO: setup +8.3 ps, hold -24.9 ps"
top-ir-2,2026-12-24,1c362c1,courser_tfe,floorplan,,,,,,,,"make top-ir on the floorplan database, SRAMs only at 5 mW each, fed at the bump sites: 0.77% VDD, 0.84% VSS (the summary in the build folder had been left by a trial floorplan)"
top-final-1,2026-12-24,70944e3,courser_tfe,final,,,,0,,,,"fill, DEF, netlist, extraction and GDS with the lane's GDS merged, from top-route-3 (ECO stage off): 1 min 51 s; the floorplan database under it still held the lane abstract of before lane-signoff-4 (placement's stamp did not follow the floorplan stage)"
top-signoff-1,2026-12-24,70944e3,courser_tfe,sign-off,-86.4,-1183,-217.3,0,,,,"signoff run -j 8, full, on top-final-1: FAIL; passed lock, placement, size, design, grid, structure, equiv, lvs, coverage, parasitics, corners, power, routing, bench (18 of 18), gatesim (24 of 24), sdc, constrained; failed crossings (no [[crossing]] entries yet), electrical (slew up to 416.5 ps on 139 pins), slack (setup -86.4 ps SS on u_regfile.coef_value, lane-port hold -217 ps, scan_out output budgets), clocks (clock-pin slew 140 ps at TT against 60), macros (lane abstract), ir (VDD 2.94% against 2.5)"
top-crossings-1,2026-12-24,70944e3,courser_tfe,sign-off,,,,,,,,"signoff --only crossings with the new [[crossing]] entries, on top-final-1: PASS (the entries into the hardened lane are 'other', listed and not verified)"
checks-flat-3,2026-12-24,70944e3,courser_tfe,sign-off,-86.4,-1163.1,1.7,,,,,"make flat-timing on top-final-1 with the routed lane netlist and SPEF in every lane: func_a and func_b SS -86.4 ps setup, +1.7 ps hold; shift SS -300.1 ps (scan_en into the lanes), shift FF hold -9.2 ps; FF setup +168.2 ps; self-test with clk_core tightened fails as intended; 21.5 min with clock-check"
checks-clock-2,2026-12-24,70944e3,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-1: lane insertion 228.1-260.2 ps from the lane pin and 324.1-359.9 ps from the port at SS, skew 31.2 ps, func_a and func_b within 1.8 ps; clk_core 357.4-452.3 ps from the port, skew 94.9 ps at SS (220.6-287.1 ps, 66.5 ps at FF): fails 350 and 80; self-test fails as intended"
checks-layout-2,2026-12-24,70944e3,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-1 and the lane of lane-signoff-4: SLVT 27.3% lane, 6.2% top, 22.2% whole design; channels 5.49 um; M7 10.3% used, reserve stripes clear; lane utilization 62.7% fails 60% (pending row); damaged inputs fail all six rules"
top-scan-shift-2,2026-12-24,70944e3,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-1 with the routed lane in all eight lanes: SCAN SHIFT PASS, 40 chains; self-test with a broken chain 32 fails; 15.7 min"
top-eco-1,2026-12-24,1c362c1,courser_tfe,detailed route,,,-4.8,,2101989,,,"not kept: hold repair on the routed top (142 buffers, hold -24.9 to -4.8 ps in the flow mode) then incremental global route and detailed route of the 284 changed nets; the router took up every net (563,146 guides, pins not visited) and read 2,101,989 violations after its first pass; stopped"
top-eco-2,2026-12-24,70944e3,courser_tfe,detailed route,-4690.8,,1.7,,,,,"trial in a scratch folder, not kept: threshold-voltage swaps on the routed top with its extraction read back as SPEF; flow mode -99.1 ps before; 381 swaps took the setup misses from 250 endpoints to 6, one more to 3, and the closing report read -4690.8 ps worst slack, not yet understood; a first form crashed in the timer (swaps made while holding path objects)"
handoff-1,2026-12-24,6eb20c7,courser_tfe,hand-off,,,,,,,,"make handoff on top-final-1 (with -o on the GDS and the lane views, so that make did not rebuild the top): the top's GDS, LEF, netlist and SPEF, Liberty for each of func_a, func_b and shift at SS, TT and FF, one SDC per mode, the lane's GDS, netlist, SPEF, LEF, views and the mux-check results; exit 0 in about 8 min"
top-synth-names-1,2026-12-24,4d37c9c,courser_tfe,synthesis,,,,,,11402,40330,"synthesis that keeps every RTL register under its own name (flow/courser_tfe/keep_registers.tcl); signoff --only rtl on the synthesized netlist proves all 8995 next states, 298 outputs and 3024 macro inputs in about 2 min and fails only on the two pending rtl rows, which no longer fail; 8866 flip-flops (+67), 40330 cells and 11402 um2 against 40590 cells and 11408 um2 before"
ir-bumps-1,2026-12-24,4d37c9c,courser_tfe,sign-off,,,,,,,,"signoff --only ir on the routed database of top-final-1 with the new bump file (a row over the south channel, a site on every column): VDD 1.68%, VSS 1.73% against 2.5%; 2.94% VDD with the old bumps (top-signoff-1)"
crossing-hold-1,2026-12-24,c53826a,courser_tfe,function,,,,,,,,"make crossing-hold on the RTL: 44 result captures and 32 update-word loads checked over 1775.6 ns, 0 violations, CROSSING HOLD PASS; self-test with one result bus and one update word disturbed fails with exactly those two; 80 s"
top-place-6,2026-12-24,3846960,courser_tfe,placement,-7.1,-200.9,10.3,,,50026,,"make top-floorplan top-bumps top-final from synthesis: tie cells per pin (12 TIELO, 18 TIEHI), scan flops free to resize; 75% of the rows; 9 min at 8 threads"
top-cts-8,2026-12-24,3846960,courser_tfe,clock tree,-12.2,-209.8,-24.6,,,,,"212 gates of small gated nets made ICGx8DC, 193 gate clones; clk_core 329.8-477.3 ps at SS, skew 147.6 ps (tree estimate); lane pins 114.0-114.5 ps clk_a at SS; 13 min at 4 threads"
top-grt-7,2026-12-24,3846960,courser_tfe,global route,-11.2,-25.7,15.3,0,,,,"scan_en trunk to the lanes (7 nets, row at 149.04 um); -366.3 ps before repair; repair with slew 30%, cap 20% and setup 40 ps margins; zero overflow; 32 min at 8 threads"
top-route-4,2026-12-24,3846960,courser_tfe,detailed route,,,,0,0,,,"12 threads: 28,281 violations after the first pass, then 7,319, 6,099, 900, 392, 154, 92, 45, 42, 42, 27, 7, 7 and 0 after the fourteenth; 477,259 um; 1 h 46 min, 22.1 GB at peak"
top-eco-3,2026-12-24,3846960,courser_tfe,detailed route,-23.7,-148.8,2.4,,,,,"not kept: threshold-voltage ECO with extraction in the same session, which dropped all 98,776 router patches from the written database; 170 swaps"
top-final-2,2026-12-24,3846960,courser_tfe,final,,,,,,,,"not kept: final stage and GDS on top-eco-3; the sign-off run on it (top-signoff-2, stopped at 40 min) read about 25,000 routing-rule errors (min area, corner spacing) and 11 M2 pieces missing from the GDS"
top-eco-4,2026-12-24,29dce28,courser_tfe,detailed route,-23.7,-148.8,2.4,,,,,"threshold-voltage ECO with parasitics from a session of its own: flow mode -23.7 ps before; 170 swaps took the endpoints under +10 ps from 55 to 8 (lane res_toggle crossings); patches kept"
top-final-3,2026-12-24,29dce28,courser_tfe,final,,,,0,,,,"fill, DEF (98,776 patches), netlist, extraction and GDS with the lane's GDS merged, from top-eco-4"
top-signoff-3,2026-12-24,29dce28,courser_tfe,sign-off,-10.4,-34.6,-217.6,0,1,8348.7,,"signoff run -j 8 --record, full, on top-final-3: FAIL, 24 passed; open: slack (lane res_toggle -10.4 ps; tool rows), electrical (15 pins over at SS, 329.7 ps); failed: clocks and record only on pending rows that no longer fail, rtl (189 registers behind 21 folded CORDIC registers; macros row no longer fails), drc (one V1.S.2 marker); routing, LVS, IR 1.67%/1.73%, macros, mutants 29 of 30 and 20 of 20 pass; 83 min"
checks-flat-5,2026-12-24,29dce28,courser_tfe,sign-off,0.9,0,-12.4,,,,,"make flat-timing on top-final-3: setup +1.0 ps func_a and func_b, +0.9 ps shift at SS; hold +2.4 ps func at FF, +25.6 at SS; shift FF hold -12.4 ps (scan_in[33] into one register-file flop); self-test fails as intended"
checks-clock-4,2026-12-24,29dce28,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-3: lanes 228.1-260.2 ps from the pin, 323.8-360.3 ps from the port at SS, skew 31.2 ps, modes within 1.7 ps; clk_core 362.7-469.3 ps, skew 106.6 ps at SS (230.8-309.2, 78.4 at FF): fails 350 and 80; self-test fails as intended"
checks-layout-4,2026-12-24,29dce28,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-3: SLVT 27.3% lane, 6.5% top, 22.2% whole; channels 5.49 um; M7 10.3%, reserve clear; lane utilization 62.7% fails 60% (pending row); damaged inputs fail every rule"
top-scan-shift-4,2026-12-24,29dce28,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-3: SCAN SHIFT PASS, 40 chains; self-test with a broken chain 32 fails"
top-cts-9,2026-12-25,71cd038,courser_tfe,clock tree,-31.4,-48.3,15.0,,,,,"trial in a scratch folder, not kept: the clock tree stage with gate clones of at most 16 registers on the placed database of the register-keeping synthesis (build of top-synth-names-1): 508 clones, all 681 gated nets left to an ICGx8DC; clk_core 285.0-399.7 ps at SS, skew 114.6 ps (tree estimate), against 329.8-477.3 ps and 147.6 ps in top-cts-8; 8,416 hold buffers"
top-eco-5,2026-12-25,71cd038,courser_tfe,detailed route,,,,,,,,"trial in a scratch folder, not kept: the ECO with slew swaps on the routed database of top-route-4: 170 setup swaps, then 13 drivers of pins over 288 ps swapped faster; 74 pins stayed over 288 ps, among them the scan-enable nets of 54 pins at 335 ps with their BUFx16f in SLVT, so the wire and not the driver sets their slew"
top-place-7,2026-12-25,80a2077,courser_tfe,placement,-5.3,-5.3,-39.1,,,49926,,"make top-place from synthesis with every register kept (40,330 cells, 11,401.6 um2 synthesized, as top-synth-names-1); 75% of the free core area; flow mode, worst of SS and FF"
top-cts-10,2026-12-25,80a2077,courser_tfe,clock tree,-28.5,-37.1,13.5,,,,,"504 gate clones, all 677 gated nets left to an ICGx8DC; clk_core 286.7-396.5 ps at SS, skew 109.8 ps (tree estimate); 8,356 hold buffers; 477 slew misses left to global route, mostly the clones' enable nets"
top-grt-8,2026-12-25,80a2077,courser_tfe,global route,-28.4,-38.0,14.1,0,,,,"zero overflow; -40.2 ps before repair; repair with slew 40%, cap 20% and setup 40 ps margins: 638 buffers in 320 nets, 98 resized, 1,141 hold buffers; no slew, capacitance or fanout miss; the worst setup endpoints are lane res_toggle crossings"
top-route-5,2026-12-25,80a2077,courser_tfe,detailed route,,,,0,0,,,"12 threads: 25,545 violations after the first pass, then 5,513, 4,372, 285, 64, 27, 16, 13, 13 and 0 after the tenth; 461,423 um; 0 antenna violations; 1 h 14 min"
top-eco-6,2026-12-25,80a2077,courser_tfe,detailed route,-33.8,-54.9,-3.0,,,,,"threshold-voltage ECO on parasitics extracted in a session of its own: flow mode -33.8 ps before, 98 setup swaps; 3 pins over 288 ps, 1 driver swapped"
top-final-4,2026-12-25,80a2077,courser_tfe,final,,,,0,,,,"fill (203,634 fillers), DEF, netlist, extraction and GDS with the lane's GDS merged, from top-eco-6"
top-signoff-4,2026-12-25,80a2077,courser_tfe,sign-off,-33.8,,-3.0,0,,,,"signoff run -j 8 --record on top-final-4, stopped after 45 min to take the hold ECO: passed lock, placement, size, design, grid, structure, equiv, bench, crossings, parasitics, coverage, corners, macros, lvs, power, ir (VDD 1.79%, VSS 1.73%), routing; rtl and electrical failed only on pending rows that no longer failed (all 8,995 registers proven; no slew miss in any mode or corner); slack: a new miss, hold in shift at FF -3.0 ps on two scan paths (u_fit.issue_row[1] to u_fit.rows[5][36]/SI), and the lane res_toggle crossings at -33.8 ps at SS; drc, mutants, gatesim, clocks, sdc, constrained and exceptions not reached"
checks-flat-6,2026-12-25,80a2077,courser_tfe,sign-off,16.2,0,-3.0,,,,,"make flat-timing on top-final-4: setup +16.2 ps func_a and func_b, +322.1 ps shift at SS; hold +9.0 ps at SS, -3.0 ps at FF in every mode (the scan path of top-signoff-4); the flat shift hold of checks-flat-5 on scan_in[33] is met"
checks-layout-5,2026-12-25,80a2077,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-4: SLVT 27.3% lane, 6.2% top, 22.3% whole; channels 5.49 um; M7 10.3%, reserve clear; lane utilization 62.7% the one failure; self-test on damaged layouts fails every rule"
crossing-hold-2,2026-12-25,80a2077,courser_tfe,function,,,,,,,,"make crossing-hold: 44 result captures and 32 word loads, 0 violations, CROSSING HOLD PASS; self-test with lane 2's result bus and lane 5's update word disturbed fails both"
top-scan-shift-5,2026-12-25,80a2077,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-4: SCAN SHIFT PASS, 40 chains (8 of 1,102 core flops); self-test with a broken chain 32 fails"
top-eco-7,2026-12-25,80a2077,courser_tfe,detailed route,,,-1.8,,,,,"trials in a scratch folder, not kept: hold swaps added to the ECO on the routed database of top-route-5; the first form crashed in OpenSTA (a setup slack read while the hold paths were held), the second swapped 28 cells, among them flops that then lost hold as capturing ones (u_fit.rows[5][36] +3.5 ps), the third, with a guard on a flop's own inputs, swapped 15 and read u_fit.rows[5][36]/SI at +5.3 ps in a new session; the worst left, -1.8 ps, is scan_in[32] against the flow's own 50 ps margin"
top-eco-8,2026-12-25,201ee1b,courser_tfe,detailed route,-33.8,-54.9,-3.0,,,,,"the ECO with setup, slew and hold swaps on top-route-5: 98 setup swaps, 1 slew swap (3 pins over 288 ps), 15 hold swaps; a second hold round in the same session found no endpoint, the in-session timing being stale after swaps"
top-final-5,2026-12-25,201ee1b,courser_tfe,final,,,,0,,,,"fill, DEF, netlist, extraction and GDS with the lane's GDS merged, from top-eco-8"
checks-flat-7,2026-12-25,201ee1b,courser_tfe,sign-off,16.2,0,1.2,,,,,"make flat-timing on top-final-5: all targets met; setup +16.2 ps func_a and func_b, +322.1 ps shift at SS, +183.7 ps at FF; hold +20.6 ps at SS, +4.7 ps func_a and func_b and +1.2 ps shift at FF; self-test with clk_core tightened fails"
checks-clock-5,2026-12-25,201ee1b,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-5: lanes 228.1-260.2 ps from the pin, 323.8-360.3 ps from the port at SS, skew 31.2 ps, modes within 1.8 ps; clk_core 303.9-383.4 ps from the port at SS (mean 346.6), skew 79.5 ps, over 350 ps of insertion and within 80 ps of skew; 188.8-255.0 ps at FF; self-test with a slow clk_b gate in lane 3 fails"
checks-layout-6,2026-12-25,201ee1b,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-5: SLVT 27.3% lane, 6.2% top, 22.3% whole; channels 5.49 um; M7 10.3%, reserve clear; lane utilization 62.7% the one failure"
top-cts-11,2026-12-25,201ee1b,courser_tfe,clock tree,,,,,,,,"trial in a scratch folder, not kept: the clock tree stage on top-place-7 with the core mux's two gates as ICGx8DC and sink clusters of up to 30 sinks within 60 um: clk_core 289.2-417.5 ps at SS, skew 128.2 ps (tree estimate), worse than top-cts-10 (286.7-396.5 ps, 109.8 ps)"
handoff-2,2026-12-25,201ee1b,courser_tfe,hand-off,,,,,,,,"make handoff on top-final-5 (with -o on the final database, the GDS and the lane views): GDS, LEF, netlist, SPEF, Liberty for func_a, func_b and shift at SS, TT and FF, and an SDC per mode"
top-scan-shift-6,2026-12-25,201ee1b,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-5: SCAN SHIFT PASS, 40 chains (8 of 1,102 core flops); self-test with a broken chain 32 fails"
top-signoff-5,2026-12-25,201ee1b,courser_tfe,sign-off,-35.0,-50.5,-217.6,0,1,8145.8,,"signoff run -j 8 --record, full, on top-final-5: FAIL, 26 passed; open: slack (lane res_toggle -35.0 ps at SS; tool rows for the lanes' sample-input hold and scan-output setup), drc (one V1.S.2 pair at 14.10, 187.75 um on 141 of 704 windows); failed: clocks (clock-pin slew 89.4 ps at TT on two registers of one leaf cluster, now pending); passed among others rtl (all registers), electrical (no slew miss), equiv, lvs, routing, ir (VDD 1.79%, VSS 1.73%), power (191.2 mW), macros, crossings, gatesim, mutants (29 of 30, 20 of 20; survivor 7); 1 h 0 min"
top-cts-12,2026-12-25,201ee1b,courser_tfe,clock tree,,,,,,,,"trial in a scratch folder, not kept: the clock tree stage on top-place-7 with a step after the tree that moves every sink more than 40 um from its leaf buffer to the nearest leaf buffer of the same tree: 19 sinks moved; the widest leaf cluster 137.3 -> 58.0 um (half perimeter); clk_core estimate unchanged, 286.7-396.5 ps at SS, skew 109.8 ps"
top-signoff-6,2026-12-25,81cd03b,courser_tfe,sign-off,-35.0,-50.5,-217.6,0,1,8145.8,,"signoff run -j 8 --record, full, on top-final-5 with the pending list of commit 81cd03b: OPEN, 26 passed; open: drc, slack, clocks, each miss under its pending row; the figures equal those of top-signoff-5; 1 h 13 min beside a CI run"
top-cts-13,2026-12-25,60b2865,courser_tfe,clock tree,,,,,,,,"trial in a scratch folder, not kept: the clock tree stage on top-place-7 without its repair and with -macro_clustering_size 12, since the builder had clustered the 677 clock gates, which it treats as macro sinks, four to a leaf (169 leaves, six buffers to a gate): the gates' tree came out five buffers deep (56 leaves of 12), but clk_core read 278.5-396.8 ps at SS, skew 118.4 ps (tree estimate), no better than top-cts-12 (286.7-396.5 ps, 109.8 ps); the latest sink is an SRAM clock pin"
top-cts-14,2026-12-25,60b2865,courser_tfe,clock tree,,,,,,,,"trial in a scratch folder, not kept: as top-cts-13 with -macro_clustering_size 20: the gates' tree four buffers deep (33 leaves of 20), clk_core 272.6-400.8 ps at SS, skew 128.2 ps (tree estimate); the register tree, four buffers deep below two balancing delay buffers, then sets the latest arrival"
top-cts-15,2026-12-25,60b2865,courser_tfe,clock tree,-28.2,-40.2,13.5,,,,,"make top-final from top-place-7 with the leaf-outlier step in the flow: 504 gate clones; 19 sinks moved to a nearer leaf; clk_core 286.7-396.5 ps at SS, skew 109.8 ps (tree estimate, as top-cts-10); 8,286 hold buffers"
top-grt-9,2026-12-25,60b2865,courser_tfe,global route,-28.1,-37.6,11.4,0,,,,"zero overflow; -41.5 ps before repair; 636 buffers in 322 nets for slew, 139 resized, 992 hold buffers; the worst setup endpoints are lane res_toggle crossings"
top-route-6,2026-12-25,60b2865,courser_tfe,detailed route,,,,0,0,,,"12 threads: 25,632 violations after the first pass, then 5,447, 4,492, 304, 15, 12, 12 and 0 after the eighth; 460,937 um; 1 h 12 min"
top-eco-9,2026-12-25,60b2865,courser_tfe,detailed route,-33.0,-40.8,-4.8,,,,,"figures before the ECO on top-route-6: 16 setup swaps, 2 slew swaps (3 pins over 288 ps left), 18 hold swaps (7 endpoints under 5 ps left to a stale second round)"
top-final-6,2026-12-25,60b2865,courser_tfe,final,,,,0,,,,"fill, DEF, netlist, extraction and GDS with the lane's GDS merged, from top-eco-9"
lane-route-6,2026-12-25,60b2865,tfe_lane,detailed route,,,,0,0,,,"trial in a scratch folder and branch, not kept: the lane to GDS and views with the netlist sized at 54% (core 32.08 x 144.18 um), output ports on BUFx4f and, in the flow mode only, the result ports repaired to 130 ps from their registers into 12 fF: res_toggle 162.6 -> 116.4 ps from its register, but the view's arc to res_toggle at 12.3 fF only 434.5 -> 414.9 ps, since the register's clock came 291.7 ps after the pin"
lane-route-7,2026-12-25,60b2865,tfe_lane,detailed route,,,,0,0,2708.3,21849,"trial in a scratch folder and branch, not kept: lane-route-6 with the res_toggle register clocked from the input of its leaf buffer: the view's arc to res_toggle at 12.3 fF 352.7 ps (434.5 in lane-signoff-4); 58.6% of the core routed (62.7%); grt setup -14.6 ps; upd_ack's arc rose to 425.6 ps at 12.3 fF (395.7) and needs the same flow bound; not signed off"
top-signoff-7,2026-12-25,60b2865,courser_tfe,sign-off,-34.2,,-217.8,0,,,,"signoff run -j 8 --record, full, on top-final-6, stopped after 33 minutes (before clocks and drc) for the new miss it had read: hold -4.2 ps in shift at FF and -0.5 ps at TT, u_regfile.matrix_index[1] to g_matrix[40].entry[9]/SI; every other slack miss under its pending row; rtl, electrical, equiv, lvs, routing, power, macros, crossings and bench passed"
checks-flat-8,2026-12-25,60b2865,courser_tfe,sign-off,11.4,0,-4.2,,,,,"make flat-timing on top-final-6: FAIL on hold -4.2 ps at FF in func_a, func_b and shift (u_regfile.g_matrix[40].entry[9]/SI); setup +11.4 ps at SS, +322.1 ps in shift, +180.3 ps at FF; hold +4.4 ps at SS; self-test with clk_core tightened fails"
checks-clock-6,2026-12-25,60b2865,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-6: lanes 228.1-260.2 ps from the pin, skew 31.2 ps, modes within 2.0 ps; clk_core 305.9-384.6 ps from the port at SS, skew 78.7 ps, over 350 ps of insertion; self-test with a slow clk_b gate in lane 3 fails"
checks-layout-7,2026-12-25,60b2865,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-6: SLVT 27.3% lane, 6.1% top, 22.3% whole; channels 5.49 um; M7 10.3%, reserve clear; lane utilization 62.7% the one failure"
crossing-hold-3,2026-12-25,60b2865,courser_tfe,function,,,,,,,,"make crossing-hold on the RTL: 44 result captures and 32 word loads, 0 violations, CROSSING HOLD PASS; self-test with lane 2's result bus and lane 5's update word disturbed fails both"
top-scan-shift-7,2026-12-25,60b2865,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-6: SCAN SHIFT PASS, 40 chains; self-test with a broken chain 32 fails"
top-eco-10,2026-12-25,acd2eab,courser_tfe,detailed route,-33.0,-40.8,0.8,,,,,"the ECO on top-route-6 with the verified hold step: 16 setup, 2 slew and 18 hold swaps as in top-eco-9, then u_regfile.matrix_index[1] SLVT to LVT (hold at g_matrix[40].entry[9]/SI -4.2 -> +1.6 ps), 21 other tries undone; figures from a new session on the written database; the step's own closing report read -3745.0 ps of setup in its session, which the new session does not show"
top-final-7,2026-12-25,acd2eab,courser_tfe,final,,,,0,,,,"fill, DEF, netlist, extraction and GDS with the lane's GDS merged, from top-eco-10"
top-signoff-8,2026-12-25,acd2eab,courser_tfe,sign-off,-34.2,-45.6,-217.8,0,1,8128.0,53320,"signoff run -j 8 --record, full, on top-final-7: FAIL, 26 passed; failed: clocks, only on the three pending rows for clock-pin slew, which no longer fail (58.0 ps at TT against 60); open: drc (the V1.S.2 pair at 14.10, 187.75 um again), slack (res_toggle -34.2 ps at SS; tool rows); shift hold +1.6 ps at FF; IR 1.78%; 191.2 mW; mutants 29 of 30; 1 h 12 min"
checks-flat-9,2026-12-25,acd2eab,courser_tfe,sign-off,4.2,0,1.6,,,,,"make flat-timing on top-final-7: all targets met; setup +4.2 ps func_a and func_b (u_regfile.matrix_index[1] to read_data[31], after its hold swap), +322.1 ps shift at SS, +180.3 ps at FF; hold +9.3 ps at SS and +1.6 ps at FF in every mode; self-test with clk_core tightened fails"
checks-clock-7,2026-12-25,acd2eab,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-7: lanes 228.1-260.2 ps from the pin, 323.8-360.6 ps from the port at SS, skew 31.2 ps, modes within 2.0 ps; clk_core 305.9-384.6 ps from the port at SS (mean 346.2), skew 78.7 ps, over 350 ps of insertion and within 80 ps of skew; self-test with a slow clk_b gate in lane 3 fails"
checks-layout-8,2026-12-25,acd2eab,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-7: SLVT 27.3% lane, 6.1% top, 22.3% whole; channels 5.49 um; M7 10.3%, reserve clear; lane utilization 62.7% the one failure"
top-scan-shift-8,2026-12-25,acd2eab,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-7: SCAN SHIFT PASS, 40 chains (8 of 1,102 core flops); self-test with a broken chain 32 fails"
handoff-3,2026-12-25,acd2eab,courser_tfe,hand-off,,,,,,,,"make handoff on top-final-7 (with -o on the final database, the GDS and the lane views): GDS, LEF, netlist, SPEF, Liberty for func_a, func_b and shift at SS, TT and FF, and an SDC per mode"
top-signoff-9,2026-12-25,4f4703f,courser_tfe,sign-off,-34.2,-45.6,-217.8,0,1,8128.0,53320,"signoff run -j 8 --record, full, on top-final-7 with the pending list of commit 4f4703f: OPEN, 27 passed; open: drc, slack, each miss under its pending row; clocks pass (58.0 ps at TT); figures as top-signoff-8; 1 h 16 min beside a CI run"
lane-route-8,2026-12-25,8e95dba,tfe_lane,global route,,,,,,,,"make lane-final lane-views at 8 threads with the lane sized at 54% and the res_toggle and upd_ack changes: stopped in global route, GRT-0232 in the incremental route after repair (overflow of one track in gcells of the south sample-pin band at y 6.8-8.0 um; 29% usage overall), 39 min"
lane-route-9,2026-12-25,68a8d69,tfe_lane,views,-15.1,-200.2,3.7,0,0,2721.2,21866,"as lane-route-8 with 20% of each layer held back in global route: routed with 0 violations, views written; grt estimate -15.1 ps before repair, +0.05 ps after; hold buffers 2,022 at the clock tree (1,312 in lane-signoff-4); core 32.08 x 144.18 um, cell area 58.8% of it; the view's arc at 12 fF: res_toggle 346.9 ps (432.5), upd_ack 384.4 ps (393.7); 44 min"
lane-signoff-5,2026-12-25,68a8d69,tfe_lane,sign-off,-41.6,-159.4,10.7,0,0,2721.2,21866,"signoff run -j 4 --record on lane-route-9: FAIL, 23 passed; ir 0.504% VDD and 0.559% VSS at (32.8, 4.9) um, where the last M5 strap of the south band stands 4.6 um from the east edge; clocks slew 72.0 ps at TT on the res_toggle register, hung on the net that feeds twelve BUFx24 leaf buffers over 30 um; setup -41.6 ps at SS, smp_data[78] to u_round.beat[78] behind six hold buffers (6 endpoints); drc, lvs, equiv, bench, mutants pass; the lane flow went back to that of lane-signoff-4 (commit 58d582e) and its record line was not kept"
top-place-8,2026-12-25,68a8d69,courser_tfe,detailed placement,8.6,,-40.4,,,,,"make top-views top-bumps top-place on the views of lane-route-9: die 324.864 x 217.620 um, channels 5.508 um; placement estimate +8.6 ps; clock tree built (top-cts-16), global route stopped when lane-signoff-5 failed; not kept"
top-route-7,2026-12-25,68a8d69,courser_tfe,detailed route,,,,,,,,"trial, not a make stage: the band's north-west 70 x 55 um of top-grt-9 routed alone (6,694 cells), with a V1 obstruction over every clock gate master: no router V1 inside any gate's outline and none within 40 nm of a gate's cut; on top-route-6 the same count reads 161 router V1 cuts inside gate outlines and one pair 20.6 nm corner to corner, at u_regfile.g_matrix[40].u_gate.u_icg/CLK (14.104, 187.758) um, the V1.S.2 marker"
top-route-8,2026-12-25,68a8d69,courser_tfe,detailed route,,,,,,,,"make top-final from top-grt-9 with the V1 obstruction over every clock gate master: stopped in pin access, DRT-0073 no access point for the ENA pins of the two ICGx2 of the core clock mux (an M1 stub alone); 24 s"
top-route-9,2026-12-25,a084b15,courser_tfe,detailed route,,,,0,0,,,"make top-final from top-grt-9 (the database of acd2eab, same lane) with the V1 obstruction over the 677 ICGx8DC: 25,515 violations after the first pass, 0 after the eighth, 54 min at 12 threads beside a CI run; make gate-v1-report: 0 router V1 cuts inside a DC gate, 0 under 23 nm from a gate's cut (154 and 1 on top-route-6), self-test fails"
top-eco-11,2026-12-25,a084b15,courser_tfe,ECO,,,,,,,,"on top-route-9: before the ECO -32.9 ps setup (the res_toggle crossings, flow mode), -4.4 ps hold at FF; 43 setup swaps, 3 slew swaps, 17 hold swaps; the second session swapped u_regfile.matrix_index[1] SLVT to LVT again (hold at g_matrix[40].entry[9]/SI -4.4 -> +1.3 ps), worst hold after it +0.7 ps at FF in the flow mode"
top-final-8,2026-12-25,a084b15,courser_tfe,final,,,,,,,,"fill, DEF, netlist, SPEF and GDS from top-eco-11; make top-final in all 69 min from the global-route database; gate-v1-report on the final database: 0 and 0"
checks-flat-10,2026-12-25,a084b15,courser_tfe,sign-off,4.4,0,1.3,,,,,"make flat-timing on top-final-8: all targets met; setup +4.4 ps func_a and func_b, +322.1 ps shift at SS, +180.5 ps at FF; hold +15.4 ps at SS and +1.3 ps at FF in every mode; self-test with clk_core tightened fails; 13 min 45 s beside sign-off"
checks-clock-8,2026-12-25,a084b15,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-8: lanes 228.1-260.2 ps from the pin, 323.8-360.3 ps from the port at SS, skew 31.2 ps, modes within 1.8 ps; clk_core 306.9-385.9 ps from the port at SS (mean 347.4), skew 79.0 ps: insertion over 350 ps, skew within 80; self-test fails"
checks-layout-9,2026-12-25,a084b15,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-8: SLVT, channels (5.49 um), M7 (10.3%, reserve clear) as checks-layout-8; lane utilization 62.7% the one failure; self-test fails"
top-scan-shift-9,2026-12-25,a084b15,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-8: SCAN SHIFT PASS, 40 chains; self-test with a broken chain 32 fails"
handoff-4,2026-12-25,a084b15,courser_tfe,hand-off,,,,,,,,"make handoff on top-final-8: GDS, LEF, netlist, SPEF, Liberty for func_a, func_b and shift at SS, TT and FF, an SDC per mode; 6 min 9 s"
top-signoff-10,2026-12-25,3de6358,courser_tfe,sign-off,-34.1,-45.4,-217.5,0,0,,,"signoff run -j 8 --record, full, on top-final-8 with the drc row removed: FAIL, 27 passed; drc passes (the V1.S.2 marker gone); failed clocks, one pin over: slew 61.3 ps at TT at u_regfile.g_matrix[33].entry[16]/CLK (limit 60), the far corner of the 16 registers of an ICGx8DC; slack open on its rows (res_toggle setup -32.9/-34.1/-30.3 ps, tool rows); 58 min beside the own checks and a lane run"
lane-route-10,2026-12-25,3de6358,tfe_lane,views,,,,0,0,2714.8,,"trial in a scratch worktree, not in the flow: lane-route-9 with the south band's M5 strap nearest the east edge kept and a BUFx4f of its own for the res_toggle register's clock (patch runs/lane_fourth_pass.patch): global route without overflow, 0 routing violations; hold buffers 2,020 at the clock tree, 38 at global route; cell area 58.7% of the core"
lane-signoff-6,2026-12-25,3de6358,tfe_lane,sign-off,9.0,0,13.9,0,0,2714.8,,"signoff run -j 4 (no --record) on lane-route-10: FAIL only on record (core and die area differ from those recorded for lane-signoff-4: 4624.7 and 5010.1 um2 against 4310.8 and 4683.3), 26 checks pass, slack (+9.0 ps setup, +13.9 ps hold), clocks, ir, drc, lvs, bench, mutants among them; the top is not yet rebuilt on this lane"
top-eco-12,2026-12-25,aa301c5,courser_tfe,ECO,,,1.3,,,,,"make top-final from top-route-9 with the third ECO session (clock-pin slew at TT): the ECO and hold sessions as top-eco-11; u_regfile.g_matrix[33].u_gate.u_icg_clone1 LVT to SLVT, sink slew 61.3 -> 58.4 ps at TT, and u_regfile.g_matrix[20].u_gate.u_icg_clone1, 58.2 -> 56.3 ps; worst hold +1.3 ps before and after; ECO, final and GDS 10 min 53 s"
top-final-9,2026-12-25,aa301c5,courser_tfe,final,,,,,,,,"fill, DEF, netlist, SPEF and GDS from top-eco-12; gate-v1-report on the final database 0 and 0"
checks-flat-11,2026-12-25,aa301c5,courser_tfe,sign-off,4.4,0,1.3,,,,,"make flat-timing on top-final-9: all targets met; setup +4.4 ps at SS in func_a and func_b, +322.1 ps shift, +180.3 ps at FF; hold +15.4 ps at SS and +1.3 ps at FF in every mode; self-test fails"
checks-clock-9,2026-12-25,aa301c5,courser_tfe,sign-off,,,,,,,,"make clock-check on top-final-9: lanes as checks-clock-8; clk_core 306.9-386.0 ps from the port at SS (mean 347.4), skew 79.1 ps; insertion over 350 ps; self-test fails"
checks-layout-10,2026-12-25,aa301c5,courser_tfe,sign-off,,,,,,,,"make layout-check on top-final-9: SLVT 27.3% lane, 6.2% top, 22.3% whole; channels 5.49 um; M7 10.3%, reserve clear; lane utilization 62.7% the one failure; self-test fails"
top-scan-shift-10,2026-12-25,aa301c5,courser_tfe,sign-off,,,,,,,,"make scan-shift-top on top-final-9: SCAN SHIFT PASS, 40 chains; self-test with a broken chain 32 fails"
handoff-5,2026-12-25,aa301c5,courser_tfe,hand-off,,,,,,,,"make handoff on top-final-9: GDS, LEF, netlist, SPEF, Liberty for func_a, func_b and shift at SS, TT and FF, an SDC per mode; 6 min"
top-signoff-11,2026-12-25,aa301c5,courser_tfe,sign-off,-34.1,-45.4,-217.5,0,0,8128.0,53320,"signoff run -j 8 --record, full, on top-final-9 with the pending list of aa301c5: OPEN, 28 passed; open: slack, each miss under its row (figures as top-signoff-10); clocks pass, clock-pin slew 58.4 ps at TT; drc pass on 141 of 704 windows; IR 1.77% VDD, 1.73% VSS; power 191.2 mW; mutants 29 of 30 and 20 of 20; 1 h 9 min beside the own checks and a worktree build"
top-grt-10,2026-12-25,3de6358,courser_tfe,global route,26.1,0,15.4,0,,,54309,"trial in a scratch worktree, not in the flow: the top from synthesis to global route on the lane of lane-signoff-6 (die 324.864 x 217.620 um, channels 5.508 um): after repair +26.1 ps setup and +15.4 ps hold in the flow mode, res_toggle crossings included (the same stage read -33 ps on the lane of lane-signoff-4), overflow 0; detailed routing under way at the end of the session"
top-route-10,2026-12-25,3de6358,courser_tfe,detailed route,,,,,1971,,,"trial in a scratch worktree on top-grt-10 (lane of lane-signoff-6), not converging and stopped by the end of the session: 1,971 violations after the seventh pass (15 at that pass in top-route-9); of the 2,494 in the fifth pass's report, 1,833 lie in the die's north-west 20 x 20 um (x 0-20, y 200-217.6 um), mostly end-of-line keep-out, shorts and cut spacing on M2 near the north edge; the cause there is the next thing to read"
