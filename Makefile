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
# corner, constraints for each mode, and the lane's views and clock-mux results beside them
HANDOFF ?= build/handoff
HANDOFF_MODES := func_a func_b shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SPEF ?= $(TOP_BUILD)/6_final.spef

handoff: $(TOP_BUILD)/6_final.gds $(TOP_VIEWS)/tfe_lane.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/courser_tfe $(HANDOFF)/tfe_lane
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/courser_tfe/courser_tfe.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/courser_tfe/courser_tfe.v
	cp $(HANDOFF_SPEF) $(HANDOFF)/courser_tfe/courser_tfe.spef
	cp signoff/courser_tfe.bumps.toml $(HANDOFF)/courser_tfe/bump_sites.toml
	for corner in $(HANDOFF_CORNERS); do \
	  pids=""; \
	  for mode in $(HANDOFF_MODES); do \
	    $(TOP_ENV) TOP_CORNER=$$corner TOP_HANDOFF_MODE=$$mode TOP_HANDOFF_SPEF=$(HANDOFF_SPEF) \
	      TOP_HANDOFF_DIR=$(HANDOFF)/courser_tfe TOP_LANE_LIB=$(TOP_VIEWS)/tfe_lane_$${mode}_$$corner.lib \
	      openroad -no_init -threads 1 -exit flow/scripts/top_handoff_views.tcl \
	      > $(HANDOFF)/courser_tfe/views_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { tail -20 $(HANDOFF)/courser_tfe/views_*_$$corner.log; exit 1; }; done; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(TOP_ENV) TOP_CORNER=SS TOP_HANDOFF_MODE=$$mode TOP_HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    TOP_HANDOFF_DIR=$(HANDOFF)/courser_tfe TOP_LANE_LIB=$(TOP_VIEWS)/tfe_lane_$${mode}_SS.lib \
	    openroad -no_init -threads 1 -exit flow/scripts/top_handoff_sdc.tcl \
	    > $(HANDOFF)/courser_tfe/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/courser_tfe/sdc_$$mode.log; exit 1; }; \
	done
	rm -f $(HANDOFF)/courser_tfe/*_views.sdc
	cp $(LANE_BUILD)/6_final.gds $(HANDOFF)/tfe_lane/tfe_lane.gds
	cp $(LANE_BUILD)/6_final.v $(HANDOFF)/tfe_lane/tfe_lane.v
	cp $(LANE_BUILD)/6_final.spef $(HANDOFF)/tfe_lane/tfe_lane.spef
	cp $(TOP_VIEWS)/tfe_lane.lef constraints/tfe_lane.sdc $(HANDOFF)/tfe_lane/
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_VIEWS)/tfe_lane_$${mode}_$$corner.lib $(HANDOFF)/tfe_lane/ || exit 1; \
	done; done
	cp -r $(CHECK_BUILD)/mux_check $(HANDOFF)/mux_check
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF)/courser_tfe/courser_tfe_$${mode}_$$corner.lib || { echo "missing $$mode $$corner view"; exit 1; }; \
	done; test -s $(HANDOFF)/courser_tfe/courser_tfe_$$mode.sdc || exit 1; done
	test -s $(HANDOFF)/courser_tfe/courser_tfe.lef
	ls -l $(HANDOFF)/courser_tfe $(HANDOFF)/tfe_lane
