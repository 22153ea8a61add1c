# courser-tfe: build, test and sign-off of the lane partition and the top

SHELL := /bin/bash
export TMPDIR := /tmp

include flow/tfe_lane.mk
include flow/courser_tfe.mk
include flow/courser_tfe_back.mk
include flow/checks.mk

.PHONY: all test model-test bench signoff-function early signoff handoff

all: lane-place top-place

# the checks that run at every landing
test:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

bench:
	scripts/run_bench.sh

signoff-function:
	signoff run signoff/tfe_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/tfe_lane.function
	signoff run signoff/courser_tfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/courser_tfe.function

# small layout pictures for the run records
runs/%.png: FORCE
	mkdir -p build/pictures
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/pictures/$*.boxes openroad -no_init -exit scripts/layout_boxes.tcl > build/pictures/$*.log
	python3 scripts/layout_picture.py build/pictures/$*.boxes $@ $(PICTURE_WIDTH)

PICTURE_WIDTH ?= 640

pictures:
	$(MAKE) runs/courser_tfe_placed.png PICTURE_ODB=$(TOP_BUILD)/3_place.odb

# Full rebuild of both levels to GDS, both sign-off runs, the own checks and the hand-off. Only a
# SIGNOFF PASS at both levels with every check passing ends in MAKE SIGNOFF PASS.
signoff:
	scripts/make_signoff.sh

# Hand-off to chip integration: the top's GDS, abstract, netlist, parasitics, Liberty for each mode and
# corner, constraints for each mode, scan chains, bump sites and lane insertion, the lane's views and
# clock-mux results beside them, then the read-back of the views as the DSP top reads them
HANDOFF ?= build/handoff
HANDOFF_MODES := func_a func_b shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SPEF ?= $(TOP_BUILD)/6_final.spef
HANDOFF_FLAT ?= $(CHECK_BUILD)/flat
HANDOFF_FLAT_RUN ?=
HANDOFF_INSERTION_FLAGS ?=
HANDOFF_INSERTION = python3 scripts/handoff_insertion.py --flat $(HANDOFF_FLAT) --run "$(HANDOFF_FLAT_RUN)" \
  $(HANDOFF_INSERTION_FLAGS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LANE_ENV = TOP_LANE_ODB=$(LANE_BUILD)/6_final.odb TOP_LANE_SPEF=$(LANE_BUILD)/6_final.spef \
  TOP_LANE_SDC=constraints/tfe_lane.sdc TOP_HANDOFF_LANE_DIR=$(HANDOFF)/tfe_lane

handoff: $(TOP_BUILD)/6_final.gds $(TOP_VIEWS)/tfe_lane.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/courser_tfe $(HANDOFF)/tfe_lane $(HANDOFF)/work
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/courser_tfe/courser_tfe.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/courser_tfe/courser_tfe.v
	cp $(HANDOFF_SPEF) $(HANDOFF)/courser_tfe/courser_tfe.spef
	cp signoff/courser_tfe.bumps.toml $(HANDOFF)/courser_tfe/bump_sites.toml
	pids=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_ENV) $(HANDOFF_LANE_ENV) TOP_CORNER=$$corner \
	    openroad -no_init -threads 1 -exit flow/scripts/top_handoff_lane_shift.tcl \
	    > $(HANDOFF)/tfe_lane/views_shift_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || { tail -20 $(HANDOFF)/tfe_lane/views_shift_*.log; exit 1; }; done
	for corner in $(HANDOFF_CORNERS); do \
	  pids=""; \
	  for mode in $(HANDOFF_MODES); do \
	    if [ $$mode = shift ]; then lane_lib=$(HANDOFF)/tfe_lane/tfe_lane_shift_$$corner.lib; \
	    else lane_lib=$(TOP_VIEWS)/tfe_lane_$${mode}_$$corner.lib; fi; \
	    $(TOP_ENV) TOP_CORNER=$$corner TOP_HANDOFF_MODE=$$mode TOP_HANDOFF_SPEF=$(HANDOFF_SPEF) \
	      TOP_HANDOFF_DIR=$(HANDOFF)/courser_tfe TOP_LANE_LIB=$$lane_lib \
	      openroad -no_init -threads 1 -exit flow/scripts/top_handoff_views.tcl \
	      > $(HANDOFF)/courser_tfe/views_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { tail -20 $(HANDOFF)/courser_tfe/views_*_$$corner.log; exit 1; }; done; \
	done
	for mode in $(HANDOFF_MODES); do \
	  if [ $$mode = shift ]; then lane_lib=$(HANDOFF)/tfe_lane/tfe_lane_shift_SS.lib; \
	  else lane_lib=$(TOP_VIEWS)/tfe_lane_$${mode}_SS.lib; fi; \
	  $(TOP_ENV) TOP_CORNER=SS TOP_HANDOFF_MODE=$$mode TOP_HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    TOP_HANDOFF_DIR=$(HANDOFF)/courser_tfe TOP_LANE_LIB=$$lane_lib \
	    openroad -no_init -threads 1 -exit flow/scripts/top_handoff_sdc.tcl \
	    > $(HANDOFF)/courser_tfe/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/courser_tfe/sdc_$$mode.log; exit 1; }; \
	done
	rm -f $(HANDOFF)/courser_tfe/*_views.sdc
	$(TOP_ENV) TOP_HANDOFF_LEF=$(HANDOFF)/courser_tfe/courser_tfe.lef \
	  openroad -no_init -threads 1 -exit flow/scripts/top_handoff_lef.tcl > $(HANDOFF)/courser_tfe/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/courser_tfe/lef.log; exit 1; }
	# scan chains of both levels, as the scan shift check traces them
	CHECK_ODB=$(TOP_BUILD)/6_final.odb CHECK_NETLIST=$(HANDOFF)/work/courser_tfe.v CHECK_CHAINS=$(HANDOFF)/courser_tfe/courser_tfe.chains \
	  openroad -no_init -threads 1 -exit scripts/scan_shift.tcl > $(HANDOFF)/work/chains_top.log 2>&1
	CHECK_ODB=$(LANE_BUILD)/6_final.odb CHECK_NETLIST=$(HANDOFF)/work/tfe_lane.v CHECK_CHAINS=$(HANDOFF)/tfe_lane/tfe_lane.chains \
	  openroad -no_init -threads 1 -exit scripts/scan_shift.tcl > $(HANDOFF)/work/chains_lane.log 2>&1
	cp $(LANE_BUILD)/6_final.gds $(HANDOFF)/tfe_lane/tfe_lane.gds
	cp $(LANE_BUILD)/6_final.v $(HANDOFF)/tfe_lane/tfe_lane.v
	cp $(LANE_BUILD)/6_final.spef $(HANDOFF)/tfe_lane/tfe_lane.spef
	cp $(TOP_VIEWS)/tfe_lane.lef constraints/tfe_lane.sdc $(HANDOFF)/tfe_lane/
	for mode in func_a func_b; do for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_VIEWS)/tfe_lane_$${mode}_$$corner.lib $(HANDOFF)/tfe_lane/ || exit 1; \
	done; done
	cp -r $(CHECK_BUILD)/mux_check $(HANDOFF)/mux_check
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF)/courser_tfe/courser_tfe_$${mode}_$$corner.lib || { echo "missing $$mode $$corner view"; exit 1; }; \
	  test -s $(HANDOFF)/tfe_lane/tfe_lane_$${mode}_$$corner.lib || { echo "missing lane $$mode $$corner view"; exit 1; }; \
	done; test -s $(HANDOFF)/courser_tfe/courser_tfe_$$mode.sdc || exit 1; \
	test -s $(HANDOFF)/courser_tfe/courser_tfe_$${mode}_boundary.sdc || exit 1; done
	test -s $(HANDOFF)/courser_tfe/courser_tfe.lef
	test -s $(HANDOFF)/courser_tfe/courser_tfe.chains && test -s $(HANDOFF)/tfe_lane/tfe_lane.chains
	rm -f $(HANDOFF)/work/*.v
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF)/courser_tfe/courser_tfe.gds --abstract fakeram_256x64 \
	  --out $(HANDOFF)/courser_tfe/gds_content.txt
	$(HANDOFF_INSERTION) --out $(HANDOFF)/courser_tfe/lane_insertion.txt
	# read-back: the damaged copy must fail on its two faults, then the hand-off must pass
	python3 tests/cases/handoff_damage.py $(HANDOFF)/courser_tfe $(HANDOFF)/self_test/courser_tfe
	python3 scripts/handoff_readback.py --macro $(HANDOFF)/self_test/courser_tfe --work $(HANDOFF)/self_test/work \
	  --out $(HANDOFF)/self_test/readback.txt > /dev/null; test $$? -eq 1
	grep -q '^FAIL func_a SS: no arc related to clk_b' $(HANDOFF)/self_test/readback.txt
	grep -q '^FAIL M7 openings leave' $(HANDOFF)/self_test/readback.txt
	@echo "self-test: the read-back rejects a clk_b arc in func_a and a LEF without the M7 openings"
	python3 scripts/handoff_readback.py --macro $(HANDOFF)/courser_tfe --work $(HANDOFF)/work/readback \
	  --out $(HANDOFF)/readback.txt
	# the shipped lane insertion against release 1.0's
	$(INSERTION_CHECK) $(HANDOFF)/courser_tfe/lane_insertion.txt > $(HANDOFF)/insertion_check.txt \
	  || { cat $(HANDOFF)/insertion_check.txt; exit 1; }
	tail -2 $(HANDOFF)/insertion_check.txt
	ls -l $(HANDOFF)/courser_tfe $(HANDOFF)/tfe_lane
