# Lane partition: ORFS synthesis, then our own stages to detailed placement

LANE_BUILD ?= build/tfe_lane
LANE_THREADS ?= 6
LANE_ORFS = $(abspath $(LANE_BUILD))/orfs
LANE_RESULTS = $(LANE_ORFS)/results/asap7/tfe_lane/base

LANE_PKG ?= rtl/tfe_pkg.sv
LANE_RTL = $(LANE_PKG) rtl/tfe_lane.sv rtl/tfe_lane_round.sv rtl/tfe_lane_products.sv \
  rtl/tfe_lane_tree.sv rtl/tfe_lane_compress.sv rtl/tfe_lane_accum.sv rtl/tfe_lane_return.sv \
  rtl/tfe_clock_mux.sv rtl/tfe_clock_gate.sv rtl/tfe_clock_or3.sv rtl/tfe_sync2.sv rtl/tfe_reset_sync.sv
LANE_SDC = constraints/tfe_lane.sdc

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN, which SDFH replaces.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Flops kept off the chains: the clock mux and the synchronizers
LANE_SCAN_EXCLUDE = ^u_clock_mux[.]|^u_reset_sync[.]|[.]u_request_sync[.]

LANE_ENV = LANE_BUILD=$(LANE_BUILD) LANE_THREADS=$(LANE_THREADS) LANE_SDC=$(LANE_SDC) \
  LANE_DONT_USE='$(LANE_DONT_USE)' LANE_SCAN_EXCLUDE='$(LANE_SCAN_EXCLUDE)'
LANE_OPENROAD = $(LANE_ENV) SIGNOFF_MODE=flow openroad -exit -no_init -threads $(LANE_THREADS)

# Each stage depends on a stamp that holds the hashes of its inputs and settings. The stamp is rewritten only
# when they change, so a stage reruns on new content and never on a new date alone.
lane_stamp = { echo '$(2)'; sha256sum $(1); } > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

.PHONY: lane-synth lane-floorplan lane-place lane-timing lane-check lane-early lane-cts lane-grt lane-route lane-eco lane-final lane-views lane-timing-final FORCE
FORCE:

$(LANE_BUILD):
	mkdir -p $@

# synthesis
$(LANE_BUILD)/synth.stamp: FORCE | $(LANE_BUILD)
	@$(call lane_stamp,$(LANE_RTL) $(LANE_SDC) flow/tfe_lane/config.mk,$(LANE_DONT_USE))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	rm -rf $(LANE_ORFS)
	SIGNOFF_MODE=flow $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/tfe_lane/config.mk) TFE_ROOT=$(CURDIR) \
	  WORK_HOME=$(LANE_ORFS) NUM_CORES=$(LANE_THREADS) VERILOG_FILES="$(abspath $(LANE_RTL))" \
	  DONT_USE_CELLS="$(LANE_DONT_USE)" SKIP_REPORT_METRICS=1 synth
	cp $(LANE_RESULTS)/1_2_yosys.v $@
	cp $(LANE_ORFS)/reports/asap7/tfe_lane/base/synth_stat.txt $(LANE_BUILD)/synth_stat.txt

lane-synth: $(LANE_BUILD)/synth.v

# floorplan and pins
$(LANE_BUILD)/2_1_floorplan.stamp: $(LANE_BUILD)/synth.v FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_floorplan.tcl,$(LANE_SCAN_EXCLUDE))

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_BUILD)/2_1_floorplan.stamp
	LANE_INPUT=$(LANE_BUILD)/synth.v $(LANE_OPENROAD) -log $(LANE_BUILD)/2_1_floorplan.log flow/scripts/lane_floorplan.tcl

# taps and power grid
$(LANE_BUILD)/2_2_pdn.stamp: $(LANE_BUILD)/2_1_floorplan.odb FORCE
	@$(call lane_stamp,$< flow/scripts/lane_setup.tcl flow/scripts/lane_pdn.tcl)

$(LANE_BUILD)/2_2_pdn.odb: $(LANE_BUILD)/2_2_pdn.stamp
	LANE_INPUT=$(LANE_BUILD)/2_1_floorplan.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/2_2_pdn.log flow/scripts/lane_pdn.tcl

# scan flops
$(LANE_BUILD)/2_3_scan.stamp: $(LANE_BUILD)/2_2_pdn.odb FORCE
	@$(call lane_stamp,$< flow/scripts/lane_setup.tcl flow/scripts/lane_scan_swap.tcl,$(LANE_SCAN_EXCLUDE))

$(LANE_BUILD)/2_3_scan.odb: $(LANE_BUILD)/2_3_scan.stamp
	LANE_INPUT=$(LANE_BUILD)/2_2_pdn.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/2_3_scan.log flow/scripts/lane_scan_swap.tcl

lane-floorplan: $(LANE_BUILD)/2_3_scan.odb

# global placement and chain stitching
$(LANE_BUILD)/3_1_global_place.stamp: $(LANE_BUILD)/2_3_scan.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_global_place.tcl)

$(LANE_BUILD)/3_1_global_place.odb: $(LANE_BUILD)/3_1_global_place.stamp
	LANE_INPUT=$(LANE_BUILD)/2_3_scan.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/3_1_global_place.log flow/scripts/lane_global_place.tcl

# port buffers, electrical and setup repair
$(LANE_BUILD)/3_2_repair.stamp: $(LANE_BUILD)/3_1_global_place.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_repair.tcl,$(LANE_DONT_USE))

$(LANE_BUILD)/3_2_repair.odb: $(LANE_BUILD)/3_2_repair.stamp
	LANE_INPUT=$(LANE_BUILD)/3_1_global_place.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/3_2_repair.log flow/scripts/lane_repair.tcl

# detailed placement
$(LANE_BUILD)/3_3_place.stamp: $(LANE_BUILD)/3_2_repair.odb FORCE
	@$(call lane_stamp,$< flow/scripts/lane_setup.tcl flow/scripts/lane_detail_place.tcl)

$(LANE_BUILD)/3_3_place.odb: $(LANE_BUILD)/3_3_place.stamp
	LANE_INPUT=$(LANE_BUILD)/3_2_repair.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/3_3_place.log flow/scripts/lane_detail_place.tcl

lane-place: $(LANE_BUILD)/3_3_place.odb

# reports and checks on the placed lane
lane-timing: $(LANE_BUILD)/3_3_place.odb
	for mode in func_a func_b shift; do \
	  LANE_INPUT=$< LANE_REPORT=$(LANE_BUILD)/timing_$$mode.rpt \
	    $(LANE_ENV) SIGNOFF_MODE=$$mode openroad -exit -no_init -threads $(LANE_THREADS) \
	    -log $(LANE_BUILD)/timing_$$mode.log flow/scripts/lane_report_timing.tcl || exit 1; \
	done

lane-check: $(LANE_BUILD)/3_3_place.odb
	tclsh scripts/check_lane_placed.tcl $< $(LANE_BUILD)/check
	tclsh scripts/check_lane_floorplan.tcl $<

lane-early: $(LANE_BUILD)/3_3_place.odb
	signoff run signoff/tfe_lane.toml --early $< --out build/signoff/tfe_lane.early

# From the clock tree on, every stage loads the slow and the fast corner.
LANE_OPENROAD_CORNERS = LANE_CORNERS='slow fast' $(LANE_OPENROAD)

# clock tree, setup and hold repair
$(LANE_BUILD)/4_1_cts.stamp: $(LANE_BUILD)/3_3_place.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_cts.tcl,$(LANE_DONT_USE))

$(LANE_BUILD)/4_1_cts.odb: $(LANE_BUILD)/4_1_cts.stamp
	LANE_INPUT=$(LANE_BUILD)/3_3_place.odb $(LANE_OPENROAD_CORNERS) -log $(LANE_BUILD)/4_1_cts.log flow/scripts/lane_cts.tcl

# hold buffers past the margin
$(LANE_BUILD)/4_2_hold.stamp: $(LANE_BUILD)/4_1_cts.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_hold.tcl,$(LANE_DONT_USE))

$(LANE_BUILD)/4_2_hold.odb: $(LANE_BUILD)/4_2_hold.stamp
	LANE_INPUT=$(LANE_BUILD)/4_1_cts.odb $(LANE_OPENROAD_CORNERS) -log $(LANE_BUILD)/4_2_hold.log flow/scripts/lane_hold.tcl

lane-cts: $(LANE_BUILD)/4_2_hold.odb

# global route and repair
$(LANE_BUILD)/5_1_grt.stamp: $(LANE_BUILD)/4_2_hold.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_global_route.tcl,$(LANE_DONT_USE))

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/5_1_grt.stamp
	LANE_INPUT=$(LANE_BUILD)/4_2_hold.odb $(LANE_OPENROAD_CORNERS) -log $(LANE_BUILD)/5_1_grt.log flow/scripts/lane_global_route.tcl

lane-grt: $(LANE_BUILD)/5_1_grt.odb

# detailed route
$(LANE_BUILD)/5_2_route.stamp: $(LANE_BUILD)/5_1_grt.odb FORCE
	@$(call lane_stamp,$< flow/scripts/lane_setup.tcl flow/scripts/lane_detail_route.tcl flow/scripts/route_report.tcl)

$(LANE_BUILD)/5_2_route.odb: $(LANE_BUILD)/5_2_route.stamp
	LANE_INPUT=$(LANE_BUILD)/5_1_grt.odb $(LANE_OPENROAD_CORNERS) -log $(LANE_BUILD)/5_2_route.log flow/scripts/lane_detail_route.tcl

lane-route: $(LANE_BUILD)/5_2_route.odb

# threshold-voltage ECO on the routed lane, with parasitics extracted in a session of their own
$(LANE_BUILD)/5_3_eco.stamp: $(LANE_BUILD)/5_2_route.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_extract.tcl flow/scripts/lane_eco.tcl)

$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_3_eco.stamp
	LANE_INPUT=$(LANE_BUILD)/5_2_route.odb LANE_SPEF_OUT=$(LANE_BUILD)/5_3_eco_input.spef $(LANE_OPENROAD) \
	  -log $(LANE_BUILD)/5_3_extract.log flow/scripts/lane_extract.tcl
	LANE_INPUT=$(LANE_BUILD)/5_2_route.odb LANE_SPEF=$(LANE_BUILD)/5_3_eco_input.spef LANE_OUTPUT=$@ \
	  LANE_CORNERS='slow typical fast' $(LANE_OPENROAD) -log $(LANE_BUILD)/5_3_eco.log flow/scripts/lane_eco.tcl

lane-eco: $(LANE_BUILD)/5_3_eco.odb

# fill, final database and parasitics
$(LANE_BUILD)/6_final.stamp: $(LANE_BUILD)/5_3_eco.odb FORCE
	@$(call lane_stamp,$< flow/scripts/lane_setup.tcl flow/scripts/lane_final.tcl)

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/6_final.stamp
	LANE_INPUT=$(LANE_BUILD)/5_3_eco.odb $(LANE_OPENROAD) -log $(LANE_BUILD)/6_final.log flow/scripts/lane_final.tcl

# GDS, streamed by the ORFS merge step from the final DEF in its own results folder, where the KLayout
# technology finds the LEFs
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_BUILD)/6_final.def $(LANE_RESULTS)/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/tfe_lane/config.mk) TFE_ROOT=$(CURDIR) \
	  WORK_HOME=$(LANE_ORFS) do-gds
	cp $(LANE_RESULTS)/6_final.gds $@

lane-final: $(LANE_BUILD)/6_final.gds

# views for the top: one Liberty per corner for every mode together, one per corner and functional mode,
# and the abstract LEF. The three views of a corner are written side by side, two threads each.
LANE_CORNER_NAMES = slow typical fast
LANE_VIEW_LIBS = $(foreach corner,SS TT FF,$(foreach view,tfe_lane tfe_lane_func_a tfe_lane_func_b,$(LANE_BUILD)/views/$(view)_$(corner).lib))

$(LANE_BUILD)/views.stamp: $(LANE_BUILD)/6_final.odb FORCE
	@$(call lane_stamp,$< $(LANE_SDC) flow/scripts/lane_setup.tcl flow/scripts/lane_views.tcl)

$(LANE_BUILD)/views/tfe_lane.lef: $(LANE_BUILD)/views.stamp
	mkdir -p $(LANE_BUILD)/views
	for corner in $(LANE_CORNER_NAMES); do \
	  pids=""; \
	  for view in all func_a func_b; do \
	    LANE_INPUT=$(LANE_BUILD)/6_final.odb LANE_SPEF=$(LANE_BUILD)/6_final.spef LANE_VIEW=$$view LANE_CORNERS=$$corner \
	      $(LANE_ENV) LANE_THREADS=2 openroad -exit -no_init -threads 2 \
	      -log $(LANE_BUILD)/views/$${view}_$$corner.log flow/scripts/lane_views.tcl & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	done
	test -s $@
	for lib in $(LANE_VIEW_LIBS); do test -s $$lib || { echo "missing $$lib"; exit 1; }; done

lane-views: $(LANE_BUILD)/views/tfe_lane.lef

# timing of the routed lane in each mode, at both corners from the extracted parasitics
lane-timing-final: $(LANE_BUILD)/6_final.odb
	for mode in func_a func_b shift; do \
	  LANE_INPUT=$< LANE_SPEF=$(LANE_BUILD)/6_final.spef LANE_REPORT=$(LANE_BUILD)/final_timing_$$mode.rpt \
	    $(LANE_ENV) LANE_CORNERS='slow fast' SIGNOFF_MODE=$$mode openroad -exit -no_init -threads $(LANE_THREADS) \
	    -log $(LANE_BUILD)/final_timing_$$mode.log flow/scripts/lane_report_timing.tcl || exit 1; \
	done

# picture of the routed lane for the run records
runs/tfe_lane_routed.png: $(LANE_BUILD)/6_final.gds flow/scripts/lane_picture.py
	$(PYTHON_EXE) flow/scripts/lane_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@
