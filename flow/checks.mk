# The project's own checks: reset unknowns, scan shift and the lane clock mux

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

.PHONY: xcheck scan-shift scan-shift-top mux-check

# Every target first runs its script on a bad input, which must fail.
xcheck:
	python3 scripts/xcheck_reset.py --self-test --run-ns 300 --work $(CHECK_BUILD)/xcheck $(XCHECK_SOURCES)
	python3 scripts/xcheck_reset.py --work $(CHECK_BUILD)/xcheck $(XCHECK_SOURCES)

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
