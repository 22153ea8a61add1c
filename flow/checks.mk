# The project's own checks: reset unknowns, crossing stability, scan shift, the lane clock mux, flat timing,
# clock insertion and layout targets

# The placed lane stands in until the routed database exists.
CHECK_LANE_ODB ?= build/tfe_lane/3_3_place.odb
CHECK_BUILD ?= build/checks

# Empty means the RTL with the testbench's cell and SRAM models.
XCHECK_SOURCES ?=

# The top's shift check runs the whole top netlist with the routed lane netlist in all eight lanes.
TOP_CHECK_ODB ?= build/courser_tfe/3_place.odb
TOP_CHECK_LANE_ODB ?= build/tfe_lane/6_final.odb
SCAN_SHIFT_TOP = python3 scripts/scan_shift.py --odb $(TOP_CHECK_ODB) --top courser_tfe --stem courser_tfe \
  --macro tfe_lane=$(TOP_CHECK_LANE_ODB) --model tb/models/fakeram_256x64.sv --work $(CHECK_BUILD)/scan_shift_top

.PHONY: xcheck crossing-hold scan-shift scan-shift-top mux-check flat-timing clock-check layout-check gate-v1-report \
  insertion-self-test insertion-check abstract-check route-report-self-test

# Every target first runs its script on a bad input, which must fail.
xcheck:
	python3 scripts/xcheck_reset.py --self-test --run-ns 300 --work $(CHECK_BUILD)/xcheck $(XCHECK_SOURCES)
	python3 scripts/xcheck_reset.py --work $(CHECK_BUILD)/xcheck $(XCHECK_SOURCES)

# Result and update buses held still before every load that takes them, which the hold false paths of
# the crossings rely on
crossing-hold:
	python3 scripts/crossing_hold.py --self-test --work $(CHECK_BUILD)/crossing_hold
	python3 scripts/crossing_hold.py --work $(CHECK_BUILD)/crossing_hold

scan-shift: $(CHECK_LANE_ODB)
	python3 scripts/scan_shift.py --self-test --odb $< --stem tfe_lane --work $(CHECK_BUILD)/scan_shift
	python3 scripts/scan_shift.py --odb $< --stem tfe_lane --work $(CHECK_BUILD)/scan_shift

# The databases are inputs here and not prerequisites, so the check never starts a rebuild of the top.
scan-shift-top:
	$(SCAN_SHIFT_TOP) --self-test
	$(SCAN_SHIFT_TOP)

mux-check: $(CHECK_LANE_ODB)
	python3 scripts/mux_check.py --self-test --odb $< --stem tfe_lane --work $(CHECK_BUILD)/mux_check
	python3 scripts/mux_check.py --odb $< --stem tfe_lane --work $(CHECK_BUILD)/mux_check

# Flat timing of the routed top with every lane read as its routed netlist, one session for
# each mode and corner. FLAT_TOP_SPEF=none runs without the top's parasitics, as an estimate
# for a top that is not routed yet.
FLAT_TOP_NETLIST ?= build/courser_tfe/6_final.v
FLAT_TOP_SPEF ?= build/courser_tfe/6_final.spef
FLAT_LANE_NETLIST ?= build/tfe_lane/6_final.v
FLAT_LANE_SPEF ?= build/tfe_lane/6_final.spef
FLAT_SDC ?= constraints/courser_tfe.sdc
FLAT_DAMAGE ?=
FLAT_BUILD ?= $(CHECK_BUILD)/flat
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) \
  $(FLAT_SDC) $(FLAT_DAMAGE) constraints/courser_tfe.sdc flow/scripts/top_libraries.tcl scripts/flat_timing.tcl
FLAT_TIMING_RESULTS = $(foreach corner,SS TT FF,$(foreach mode,func_a func_b shift,$(FLAT_BUILD)/$(mode)_$(corner).result))
FLAT_CLOCK_RESULTS = $(foreach corner,SS FF,$(foreach mode,func_a func_b,$(FLAT_BUILD)/$(mode)_$(corner).result))

flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

# A session takes one thread, and two or three run side by side. OpenSTA only warns where a SPEF names a
# pin or net that the netlist lacks and leaves that part of the net out, so such a session fails.
$(FLAT_BUILD)/%.result: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	SIGNOFF_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_RESULT=$@ \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_DAMAGE=$(FLAT_DAMAGE) \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$*.log 2>&1 \
	  || { grep -v '^Warning' $(FLAT_BUILD)/$*.log | tail -5; exit 1; }
	@if grep -q 'spef line [0-9]*, .* not found' $(FLAT_BUILD)/$*.log; then \
	  echo "ERROR $(FLAT_BUILD)/$*.log: $$(grep -c 'spef line [0-9]*, .* not found' $(FLAT_BUILD)/$*.log) SPEF objects not in the netlist"; \
	  grep -m 3 'spef line [0-9]*, .* not found' $(FLAT_BUILD)/$*.log; rm -f $@; exit 2; \
	fi

# The bad inputs must fail for the expected reason (exit 1 and that failure line), not for a
# session that did not run.
flat_inputs_present = @for file in $(FLAT_INPUTS); do test -s $$file || { echo "ERROR $$file is missing"; exit 2; }; done

flat-timing:
	$(flat_inputs_present)
	rm -rf $(FLAT_BUILD)/self_test_timing
	$(MAKE) --no-print-directory FLAT_BUILD=$(FLAT_BUILD)/self_test_timing FLAT_SDC=tests/cases/flat_tight_core.sdc \
	  FLAT_DAMAGE=tests/cases/flat_untimed_port.tcl $(FLAT_BUILD)/self_test_timing/func_a_SS.result
	tclsh scripts/flat_check.tcl timing $(FLAT_BUILD)/self_test_timing/func_a_SS.result \
	  > $(FLAT_BUILD)/self_test_timing/check.txt; test $$? -eq 1
	grep -q '^FAIL func_a SS setup slack' $(FLAT_BUILD)/self_test_timing/check.txt
	grep -q '^FAIL func_a SS samples: 1 of 2056 ports untimed in setup' $(FLAT_BUILD)/self_test_timing/check.txt
	grep -q '^FAIL func_a SS farrow: 1 of 264 ports untimed in setup' $(FLAT_BUILD)/self_test_timing/check.txt
	grep -q '^FAIL func_a SS lane_scan_out: 1 of 32 ports untimed in setup' $(FLAT_BUILD)/self_test_timing/check.txt
	@echo "self-test: flat timing with clk_core tightened and three ports untimed fails"; cat $(FLAT_BUILD)/self_test_timing/check.txt
	$(MAKE) --no-print-directory -j 3 $(FLAT_TIMING_RESULTS)
	tclsh scripts/flat_check.tcl timing $(FLAT_TIMING_RESULTS)

clock-check:
	$(flat_inputs_present)
	rm -rf $(FLAT_BUILD)/self_test_clock
	$(MAKE) --no-print-directory -j 2 FLAT_BUILD=$(FLAT_BUILD)/self_test_clock FLAT_DAMAGE=tests/cases/flat_clock_damage.tcl \
	  $(FLAT_BUILD)/self_test_clock/func_a_SS.result $(FLAT_BUILD)/self_test_clock/func_b_SS.result
	tclsh scripts/flat_check.tcl clock $(FLAT_SDC) constraints/tfe_lane.sdc -- \
	  $(FLAT_BUILD)/self_test_clock/func_a_SS.result $(FLAT_BUILD)/self_test_clock/func_b_SS.result \
	  > $(FLAT_BUILD)/self_test_clock/check.txt; test $$? -eq 1
	grep -q '^FAIL lane 3 mean insertion differs' $(FLAT_BUILD)/self_test_clock/check.txt
	@echo "self-test: lane 3 with a slow clk_b gate fails"; grep '^FAIL' $(FLAT_BUILD)/self_test_clock/check.txt
	$(MAKE) --no-print-directory -j 2 $(FLAT_CLOCK_RESULTS)
	tclsh scripts/flat_check.tcl clock $(FLAT_SDC) constraints/tfe_lane.sdc -- $(FLAT_CLOCK_RESULTS)

# SLVT share, lane utilization, channels and M7 use on the final databases
LAYOUT_TOP_ODB ?= build/courser_tfe/6_final.odb
LAYOUT_LANE_ODB ?= build/tfe_lane/6_final.odb
LAYOUT_BUILD = $(CHECK_BUILD)/layout

layout-check:
	@for odb in $(LAYOUT_TOP_ODB) $(LAYOUT_LANE_ODB); do test -s $$odb || { echo "ERROR $$odb is missing"; exit 2; }; done
	mkdir -p $(LAYOUT_BUILD)
	DAMAGE_IN=$(LAYOUT_LANE_ODB) DAMAGE_OUT=$(LAYOUT_BUILD)/damaged_lane.odb \
	  openroad -no_init -exit tests/cases/layout_lane_damage.tcl > $(LAYOUT_BUILD)/damage_lane.log 2>&1
	DAMAGE_IN=$(LAYOUT_TOP_ODB) DAMAGE_OUT=$(LAYOUT_BUILD)/damaged_top.odb \
	  openroad -no_init -exit tests/cases/layout_top_damage.tcl > $(LAYOUT_BUILD)/damage_top.log 2>&1
	LAYOUT_LANE_ODB=$(LAYOUT_BUILD)/damaged_lane.odb LAYOUT_TOP_ODB=$(LAYOUT_BUILD)/damaged_top.odb \
	  openroad -no_init -exit scripts/layout_check.tcl > $(LAYOUT_BUILD)/self_test.log 2>&1; test $$? -eq 1
	for rule in slvt utilization channel m7_use m7_reserve; do \
	  grep -q "^FAIL $$rule:" $(LAYOUT_BUILD)/self_test.log || { echo "self-test: $$rule did not fail"; exit 1; }; \
	done
	@echo "self-test: the damaged layouts fail"; grep '^FAIL' $(LAYOUT_BUILD)/self_test.log
	LAYOUT_LANE_ODB=$(LAYOUT_LANE_ODB) LAYOUT_TOP_ODB=$(LAYOUT_TOP_ODB) \
	  openroad -no_init -exit scripts/layout_check.tcl > $(LAYOUT_BUILD)/check.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|layout check)|rror' $(LAYOUT_BUILD)/check.log; exit $$status

# Reading of the detailed router's report, which stops a route stage on any violation
route-report-self-test:
	tclsh scripts/route_report_self_test.tcl

# Router V1 cuts at the clock gates of the shipped top (the deck's V1.S.2 corner spacing); the self-test adds
# one cut beside a gate's CLK cut, which must fail
GATE_V1_ODB ?= $(TOP_BUILD)/6_final.odb
gate-v1-report:
	test -s $(GATE_V1_ODB)
	! GATE_V1_ODB=$(GATE_V1_ODB) GATE_V1_SELF_TEST=1 openroad -no_init -exit -python scripts/gate_v1_report.py
	GATE_V1_ODB=$(GATE_V1_ODB) openroad -no_init -exit -python scripts/gate_v1_report.py

# Cell counts of both levels by unit, from the synthesized netlists, and by kind, from the routed databases.
# The inputs are read, not made, so the report never starts a rebuild.
SIZE_TOP_NETLIST ?= build/courser_tfe/1_synth.v
SIZE_LANE_NETLIST ?= build/tfe_lane/synth.v
SIZE_TOP_ODB ?= build/courser_tfe/6_final.odb
SIZE_LANE_ODB ?= build/tfe_lane/6_final.odb
SIZE_BUILD = $(CHECK_BUILD)/size

.PHONY: size-report
size-report:
	python3 scripts/size_report.py --self-test
	mkdir -p $(SIZE_BUILD)
	python3 scripts/size_report.py --top-netlist $(SIZE_TOP_NETLIST) --lane-netlist $(SIZE_LANE_NETLIST) \
	  --top-odb $(SIZE_TOP_ODB) --lane-odb $(SIZE_LANE_ODB) --work $(SIZE_BUILD) --out $(SIZE_BUILD)/size.txt

# Lane insertion against release 1.0's table, which the DSP balances its demux and resampler clocks to.
# The table is written from flat timing as the hand-off writes it, so this runs before the hand-off.
INSERTION_REFERENCE = tests/cases/release_1.0_lane_insertion.txt
INSERTION_BUILD = $(CHECK_BUILD)/insertion
INSERTION_CHECK = python3 scripts/insertion_check.py --reference $(INSERTION_REFERENCE)
INSERTION_SELF_TEST = $(INSERTION_BUILD)/self_test

# The damaged tables come from the reference alone, so the self-test runs in CI without a build.
insertion-self-test:
	rm -rf $(INSERTION_SELF_TEST)
	python3 tests/cases/insertion_damage.py $(INSERTION_REFERENCE) $(INSERTION_SELF_TEST)
	for fault in moved missing registers; do \
	  $(INSERTION_CHECK) $(INSERTION_SELF_TEST)/$$fault.txt > $(INSERTION_SELF_TEST)/$$fault.out; \
	  test $$? -eq 1 || { echo "self-test: the $$fault table did not fail"; exit 1; }; \
	done
	$(INSERTION_CHECK) $(INSERTION_SELF_TEST)/unparsed.txt > $(INSERTION_SELF_TEST)/unparsed.out; test $$? -eq 2
	grep -q '^FAIL SS lane 3 func_a: mean 375.1 ps, at 1.0 370.0 ps, moved +5.1 ps' $(INSERTION_SELF_TEST)/moved.out
	grep -q '^FF *6 func_b *236.8 *231.8 *-5.0$$' $(INSERTION_SELF_TEST)/moved.out
	test $$(grep -c '^FAIL' $(INSERTION_SELF_TEST)/moved.out) -eq 1
	grep -q '^FAIL FF lane 7 func_b: missing' $(INSERTION_SELF_TEST)/missing.out
	grep -q '^FAIL register set' $(INSERTION_SELF_TEST)/registers.out
	grep -q '^FAIL SS lane 0 func_a: 289 registers' $(INSERTION_SELF_TEST)/registers.out
	grep -q '^ERROR .*unparsed line: SS 2 ' $(INSERTION_SELF_TEST)/unparsed.out
	@echo "self-test: a lane moved 5.1 ps, a missing lane, another register set and an unparsed row fail; 5.0 ps passes"
	@grep -h '^FAIL\|^ERROR' $(INSERTION_SELF_TEST)/*.out

insertion-check: insertion-self-test
	mkdir -p $(INSERTION_BUILD)
	$(HANDOFF_INSERTION) --out $(INSERTION_BUILD)/lane_insertion.txt > $(INSERTION_BUILD)/table.log
	$(INSERTION_CHECK) $(INSERTION_BUILD)/lane_insertion.txt

# Outline, pins and M7 openings of both abstracts against release 1.0's, on the LEFs that the hand-off ships;
# an obstruction below M7 may shrink (a top routed against 1.0's stays clear of it) but not grow
ABSTRACT_REFERENCE = tests/cases/release_1.0_abstracts.txt
ABSTRACT_LANE_LEF ?= $(HANDOFF)/tfe_lane/tfe_lane.lef
ABSTRACT_TOP_LEF ?= $(HANDOFF)/courser_tfe/courser_tfe.lef
ABSTRACT_BUILD = $(CHECK_BUILD)/abstract
ABSTRACT_CHECK = python3 scripts/abstract_check.py compare --reference $(ABSTRACT_REFERENCE)

abstract-check:
	@cmp -s $(TOP_VIEWS)/tfe_lane.lef $(ABSTRACT_LANE_LEF) \
	  || { echo "ERROR $(ABSTRACT_LANE_LEF) is not the lane abstract that the top reads ($(TOP_VIEWS)/tfe_lane.lef)"; exit 2; }
	rm -rf $(ABSTRACT_BUILD)
	mkdir -p $(ABSTRACT_BUILD)/self_test
	python3 tests/cases/abstract_damage.py --lane $(ABSTRACT_LANE_LEF) --top $(ABSTRACT_TOP_LEF) \
	  --out $(ABSTRACT_BUILD)/self_test
	$(ABSTRACT_CHECK) --lane $(ABSTRACT_BUILD)/self_test/pin_moved.lef --top $(ABSTRACT_TOP_LEF) \
	  > $(ABSTRACT_BUILD)/self_test/pin_moved.out; test $$? -eq 1
	$(ABSTRACT_CHECK) --lane $(ABSTRACT_LANE_LEF) --top $(ABSTRACT_BUILD)/self_test/opening_narrowed.lef \
	  > $(ABSTRACT_BUILD)/self_test/opening_narrowed.out; test $$? -eq 1
	$(ABSTRACT_CHECK) --lane $(ABSTRACT_BUILD)/self_test/obstruction_grown.lef --top $(ABSTRACT_TOP_LEF) \
	  > $(ABSTRACT_BUILD)/self_test/obstruction_grown.out; test $$? -eq 1
	$(ABSTRACT_CHECK) --lane $(ABSTRACT_BUILD)/self_test/unparsed.lef --top $(ABSTRACT_TOP_LEF) \
	  > $(ABSTRACT_BUILD)/self_test/unparsed.out; test $$? -eq 2
	$(ABSTRACT_CHECK) --lane $(ABSTRACT_LANE_LEF) --top $(ABSTRACT_BUILD)/self_test/missing.lef \
	  > $(ABSTRACT_BUILD)/self_test/missing.out; test $$? -eq 2
	grep -q '^FAIL tfe_lane pin smp_data\[0\]' $(ABSTRACT_BUILD)/self_test/pin_moved.out
	test $$(grep -c '^FAIL tfe_lane' $(ABSTRACT_BUILD)/self_test/pin_moved.out) -eq 1
	grep -q '^FAIL courser_tfe M7 openings' $(ABSTRACT_BUILD)/self_test/opening_narrowed.out
	grep -q '^FAIL tfe_lane obstruction M4' $(ABSTRACT_BUILD)/self_test/obstruction_grown.out
	test $$(grep -c '^FAIL' $(ABSTRACT_BUILD)/self_test/obstruction_grown.out) -eq 1
	grep -q '^ERROR .*unparsed statement: RECT' $(ABSTRACT_BUILD)/self_test/unparsed.out
	grep -q '^ERROR .*missing.lef is missing' $(ABSTRACT_BUILD)/self_test/missing.out
	@echo "self-test: a lane pin one track off, a narrower M7 opening, a lane obstruction beyond 1.0's, a cut RECT and a missing LEF fail"
	@grep -h '^FAIL\|^ERROR' $(ABSTRACT_BUILD)/self_test/*.out
	$(ABSTRACT_CHECK) --lane $(ABSTRACT_LANE_LEF) --top $(ABSTRACT_TOP_LEF) --out $(ABSTRACT_BUILD)/abstracts.txt

# Power at TT in func_a, func_b and shift, by level and group, and the static drop per rail in func_a
# and shift. func_a and func_b are sign-off's power check, one run folder each, and the top's func_b run
# counts each lane at the lane's func_b run through a wrapper configuration. shift is our own simulation of
# the routed netlists. The top's func_a run counts each lane at the lane's sign-off run in
# build/signoff/tfe_lane, which must exist. About 40 minutes.
POWER_BUILD = build/power
power_run = signoff run $(1) --only power,ir -j $(3) --out $(POWER_BUILD)/$(2) > $(POWER_BUILD)/logs/$(2).log 2>&1 \
  || { tail -5 $(POWER_BUILD)/logs/$(2).log; exit 1; }

.PHONY: power-modes
power-modes:
	@test -s build/signoff/tfe_lane/report.json || { echo "ERROR build/signoff/tfe_lane holds no lane sign-off run"; exit 2; }
	python3 scripts/power_modes.py --self-test --ir-work $(POWER_BUILD)/ir
	mkdir -p $(POWER_BUILD)/logs
	( $(call power_run,signoff/tfe_lane_func_b.toml,lane_func_b,1) && \
	  python3 scripts/power_modes.py --top-config $(POWER_BUILD)/lane_func_b $(POWER_BUILD)/courser_tfe_func_b.toml && \
	  $(call power_run,$(POWER_BUILD)/courser_tfe_func_b.toml,top_func_b,2) ) & func_b=$$!; \
	( $(call power_run,signoff/tfe_lane.toml,lane_func_a,1) ) & lane_func_a=$$!; \
	( $(call power_run,signoff/courser_tfe.toml,top_func_a,1) ) & top_func_a=$$!; \
	python3 scripts/power_shift.py --model tb/models/fakeram_256x64.sv --work $(POWER_BUILD)/shift \
	  > $(POWER_BUILD)/logs/shift.log 2>&1 || { tail -5 $(POWER_BUILD)/logs/shift.log; exit 1; }; \
	for pid in $$lane_func_a $$top_func_a $$func_b; do wait $$pid || exit 1; done
	python3 scripts/power_modes.py --lane-run func_a=$(POWER_BUILD)/lane_func_a --top-run func_a=$(POWER_BUILD)/top_func_a \
	  --lane-run func_b=$(POWER_BUILD)/lane_func_b --top-run func_b=$(POWER_BUILD)/top_func_b \
	  --shift $(POWER_BUILD)/shift --ir-work $(POWER_BUILD)/ir --out $(POWER_BUILD)/power_modes.txt

# Failing endpoints under the slack items of the pending list's tool rows, from sign-off's paths of the top. Only
# the lane ports that the rows name may fail there. The self-test's bad excerpt fails hold at a core register, and
# copies of the good one lose a paths file and get a cut line.
TOOL_ROWS_RUN ?= build/signoff/courser_tfe
TOOL_ROWS_BUILD = $(CHECK_BUILD)/tool_rows
TOOL_ROWS_CASES = tests/cases
TOOL_ROWS_TEST = python3 scripts/tool_rows_check.py --pending $(TOOL_ROWS_CASES)/tool_rows_pending --run

.PHONY: tool-rows-self-test tool-rows-check
tool-rows-self-test:
	rm -rf $(TOOL_ROWS_BUILD)
	mkdir -p $(TOOL_ROWS_BUILD)
	cp -r $(TOOL_ROWS_CASES)/tool_rows_good $(TOOL_ROWS_BUILD)/missing
	rm $(TOOL_ROWS_BUILD)/missing/timing/func_a/SS/sta.tsv
	cp -r $(TOOL_ROWS_CASES)/tool_rows_good $(TOOL_ROWS_BUILD)/unparsed
	sed -i 's/\tu_lane5\/scan_in\[3\]\tscan_in\[23\]$$//' $(TOOL_ROWS_BUILD)/unparsed/timing/func_a/FF/sta.tsv
	$(TOOL_ROWS_TEST) $(TOOL_ROWS_CASES)/tool_rows_bad > $(TOOL_ROWS_BUILD)/bad.out; test $$? -eq 1
	$(TOOL_ROWS_TEST) $(TOOL_ROWS_BUILD)/missing > $(TOOL_ROWS_BUILD)/missing.out; test $$? -eq 2
	$(TOOL_ROWS_TEST) $(TOOL_ROWS_BUILD)/unparsed > $(TOOL_ROWS_BUILD)/unparsed.out; test $$? -eq 2
	$(TOOL_ROWS_TEST) $(TOOL_ROWS_CASES)/tool_rows_good > $(TOOL_ROWS_BUILD)/good.out
	grep -qF 'FAIL hold func_a FF: u_estimator.u_fit.rows[5][36]$$_DFF_P_/SI at -0.004100 ns' $(TOOL_ROWS_BUILD)/bad.out
	test $$(grep -c '^FAIL' $(TOOL_ROWS_BUILD)/bad.out) -eq 1
	grep -q '^ERROR .*missing/timing/func_a/SS/sta.tsv is missing' $(TOOL_ROWS_BUILD)/missing.out
	grep -q '^ERROR .*unparsed/timing/func_a/FF/sta.tsv:[0-9]*: unparsed line: slack' $(TOOL_ROWS_BUILD)/unparsed.out
	grep -q '^TOOL ROWS CHECK PASS courser_tfe, .*: hold/func_a/FF 3, output_setup/func_a/SS 2$$' $(TOOL_ROWS_BUILD)/good.out
	@echo "self-test: a core register in hold under a tool row, a missing paths file and a cut line fail; the good excerpt passes"
	@grep -h '^FAIL\|^ERROR' $(TOOL_ROWS_BUILD)/bad.out $(TOOL_ROWS_BUILD)/missing.out $(TOOL_ROWS_BUILD)/unparsed.out

tool-rows-check: tool-rows-self-test
	python3 scripts/tool_rows_check.py --run $(TOOL_ROWS_RUN) --pending signoff/pending
