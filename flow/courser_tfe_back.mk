# Top level, courser_tfe: clock trees, routing, fill, final views and GDS, from the placed top

TOP_BUILD ?= build/courser_tfe
TOP_SDC ?= constraints/courser_tfe.sdc
TOP_PLACED ?= $(TOP_BUILD)/3_place.odb

# Lane views, one per mode and corner (tfe_lane_func_a_SS.lib and so on), and the lane's layout
TOP_BACK_VIEWS ?= $(TOP_BUILD)/views
TOP_LANE_LEF ?= $(TOP_BACK_VIEWS)/tfe_lane.lef
TOP_LANE_GDS ?= $(or $(LANE_BUILD),build/tfe_lane)/6_final.gds
TOP_FLOW_LIBS = $(TOP_BACK_VIEWS)/tfe_lane_func_a_SS.lib $(TOP_BACK_VIEWS)/tfe_lane_func_a_FF.lib
TOP_REPORT_MODES ?= func_a func_b shift

TOP_BACK_SCRIPTS := flow/scripts
# The detailed router is pinned at its own thread count, since its result depends on it: about 20 minutes
# a pass and 20 GB at 8 threads.
TOP_ROUTE_THREADS ?= 12
# The clock-tree stage is pinned too.
TOP_CTS_THREADS ?= 4
# And global route with its repair (top-grt-13)
TOP_GRT_THREADS ?= 4
# The timing ECO on the routed database (see its rule)
TOP_ECO ?= 1
TOP_BACK_ORFS = $(abspath $(TOP_BUILD))/orfs
TOP_BACK_RESULTS = $(TOP_BACK_ORFS)/results/asap7/courser_tfe/base

# Every stage loads the slow and the fast corner with the lane's func_a view, in the flow mode.
TOP_BACK_ENV = FLOW_HOME=$(FLOW_HOME) TOP_THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
  TOP_LANE_VIEWS=$(TOP_BACK_VIEWS) TOP_LANE_VIEW=func_a SIGNOFF_MODE=flow TMPDIR=/tmp
TOP_BACK_OPENROAD = $(TOP_BACK_ENV) openroad -no_init -threads $(TOP_THREADS) -exit

# Content stamps, as for the earlier stages: a stamp is rewritten only when the hashes of its inputs change.
define top_back_stamp
$(TOP_BUILD)/$(1).stamp: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new || { rm -f $$@.new; echo "$$@: missing input"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TOP_BACK_COMMON = $(TOP_SDC) $(TOP_FLOW_LIBS) $(TOP_BACK_SCRIPTS)/top_corners.tcl $(TOP_BACK_SCRIPTS)/top_padding.tcl
$(eval $(call top_back_stamp,4_cts,$(TOP_PLACED) $(TOP_BACK_COMMON) $(TOP_BACK_SCRIPTS)/top_cts.tcl $(TOP_BACK_SCRIPTS)/top_cts_balance.tcl,threads $(TOP_CTS_THREADS)))
$(eval $(call top_back_stamp,5_1_grt,$(TOP_BUILD)/4_cts.odb $(TOP_BACK_COMMON) $(TOP_BACK_SCRIPTS)/top_global_route.tcl,))
$(eval $(call top_back_stamp,5_2_route,$(TOP_BUILD)/5_1_grt.odb $(TOP_BACK_COMMON) $(TOP_BACK_SCRIPTS)/top_detail_route.tcl $(TOP_BACK_SCRIPTS)/top_strap_ends.tcl,threads $(TOP_ROUTE_THREADS)))
$(eval $(call top_back_stamp,5_2_repair,$(TOP_BUILD)/5_2_route_routed.odb $(TOP_BACK_COMMON) $(TOP_BACK_SCRIPTS)/top_route_repair.tcl $(TOP_BACK_SCRIPTS)/route_report.tcl,threads $(TOP_ROUTE_THREADS)))
$(eval $(call top_back_stamp,5_3_eco,$(TOP_BUILD)/5_2_route.odb $(TOP_BACK_COMMON) $(TOP_BACK_SCRIPTS)/top_extract.tcl $(TOP_BACK_SCRIPTS)/top_eco.tcl $(TOP_BACK_SCRIPTS)/top_eco_hold.tcl $(TOP_BACK_SCRIPTS)/top_eco_clock.tcl $(TOP_BACK_SCRIPTS)/top_eco_leakage.tcl $(TOP_BACK_SCRIPTS)/top_eco_buffers.tcl $(TOP_BACK_SCRIPTS)/top_route_repair.tcl $(TOP_BACK_SCRIPTS)/route_report.tcl,eco $(TOP_ECO) threads $(TOP_ROUTE_THREADS)))
$(eval $(call top_back_stamp,6_final,$(TOP_BUILD)/5_3_eco.odb $(TOP_BACK_COMMON) $(TOP_BACK_SCRIPTS)/top_final.tcl,))
$(eval $(call top_back_stamp,6_gds,$(TOP_BUILD)/6_final.def $(TOP_LANE_LEF) $(TOP_LANE_GDS),))

# Each stamp follows the stage before it, so a later target runs the chain up to it.
$(TOP_BUILD)/4_cts.stamp: $(TOP_PLACED)
$(TOP_BUILD)/5_1_grt.stamp: $(TOP_BUILD)/4_cts.odb
$(TOP_BUILD)/5_2_route.stamp: $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/5_2_repair.stamp: $(TOP_BUILD)/5_2_route_routed.odb
$(TOP_BUILD)/5_3_eco.stamp: $(TOP_BUILD)/5_2_route.odb
$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/5_3_eco.odb
$(TOP_BUILD)/6_gds.stamp: $(TOP_BUILD)/6_final.odb

.PHONY: top-cts top-grt top-route top-eco top-final top-timing-final FORCE
FORCE:

top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.gds

# lane trunks, core tree, setup and hold repair
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.stamp
	TOP_INPUT=$(TOP_PLACED) $(TOP_BACK_ENV) TOP_THREADS=$(TOP_CTS_THREADS) openroad -no_init -threads $(TOP_CTS_THREADS) -exit \
	  $(TOP_BACK_SCRIPTS)/top_cts.tcl > $(TOP_BUILD)/4_cts.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/4_cts.log; exit 1; }

# global route and repair
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.stamp
	TOP_INPUT=$(TOP_BUILD)/4_cts.odb $(TOP_BACK_ENV) TOP_THREADS=$(TOP_GRT_THREADS) openroad -no_init -threads $(TOP_GRT_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_global_route.tcl \
	  > $(TOP_BUILD)/5_1_grt.log 2>&1 || { tail -30 $(TOP_BUILD)/5_1_grt.log; exit 1; }

# detailed route, then the route repair, which reads the router's report and fails on any violation left
$(TOP_BUILD)/5_2_route_routed.odb: $(TOP_BUILD)/5_2_route.stamp
	rm -f $(TOP_BUILD)/5_2_route_drc.rpt
	TOP_INPUT=$(TOP_BUILD)/5_1_grt.odb $(TOP_BACK_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) \
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_detail_route.tcl \
	  > $(TOP_BUILD)/5_2_route.log 2>&1 || { tail -30 $(TOP_BUILD)/5_2_route.log; exit 1; }

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_repair.stamp
	rm -f $(TOP_BUILD)/5_2_route_repair_drc_*.rpt
	TOP_INPUT=$(TOP_BUILD)/5_2_route_routed.odb TOP_REPAIR_DRC=$(TOP_BUILD)/5_2_route_drc.rpt \
	  TOP_REPAIR_STEM=$(TOP_BUILD)/5_2_route_repair TOP_REPAIR_OUTPUT=$@ TOP_REPAIR_LOG=$(TOP_BUILD)/5_2_repair.log \
	  $(TOP_BACK_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) \
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_route_repair.tcl \
	  > $(TOP_BUILD)/5_2_repair.log 2>&1 || { tail -30 $(TOP_BUILD)/5_2_repair.log; exit 1; }

# timing ECO on the routed database: threshold-voltage swaps on extracted parasitics, then hold buffers.
# Its trial (run top-eco-2) took the flow mode's setup misses from 250 endpoints to 3 with 382 swaps; the
# three left are lane res_toggle crossings, which no swap at the top reaches. TOP_ECO=0 passes the routed
# database on unchanged. The rule-based swaps go to 5_3_eco_swaps.odb, and a second session with fresh
# timing adds the verified hold swaps (flow/scripts/top_eco_hold.tcl), a third, at the typical and the
# fast corner, the clock gates' swaps for clock-pin slew (flow/scripts/top_eco_clock.tcl), a fourth the
# SLVT data cells with setup to spare in LVT (flow/scripts/top_eco_leakage.tcl). The last session puts a
# delay cell in front of each pin still under its hold target and routes the changed nets again
# (flow/scripts/top_eco_buffers.tcl); with no pin under its target it changes nothing and routes nothing, so
# it leaves no router report. Where that route leaves violations, a sixth session takes up the wires
# of the nets they name and routes them again, and fails if any is left (flow/scripts/top_route_repair.tcl).
# Parasitics are extracted in a session of their own, since extraction
# rewrites every wire of the database it runs on: an earlier ECO that extracted, buffered and routed in one
# session had its detailed route take up every net of the top (run top-eco-1).
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_3_eco.stamp
ifeq ($(TOP_ECO),1)
	TOP_INPUT=$(TOP_BUILD)/5_2_route.odb TOP_SPEF_OUT=$(TOP_BUILD)/5_3_eco_input.spef $(TOP_BACK_ENV) TOP_CORNERS=slow \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_extract.tcl \
	  > $(TOP_BUILD)/5_3_extract.log 2>&1 || { tail -30 $(TOP_BUILD)/5_3_extract.log; exit 1; }
	TOP_INPUT=$(TOP_BUILD)/5_2_route.odb $(TOP_BACK_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) \
	  openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_eco.tcl \
	  > $(TOP_BUILD)/5_3_eco.log 2>&1 || { tail -30 $(TOP_BUILD)/5_3_eco.log; exit 1; }
	mv $@ $(TOP_BUILD)/5_3_eco_swaps.odb
	TOP_INPUT=$(TOP_BUILD)/5_3_eco_swaps.odb TOP_ECO_HOLD_OUTPUT=$(TOP_BUILD)/5_3_eco_hold.odb $(TOP_BACK_ENV) \
	  TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_eco_hold.tcl \
	  > $(TOP_BUILD)/5_3_eco_hold.log 2>&1 || { tail -30 $(TOP_BUILD)/5_3_eco_hold.log; exit 1; }
	TOP_INPUT=$(TOP_BUILD)/5_3_eco_hold.odb TOP_ECO_CLOCK_OUTPUT=$(TOP_BUILD)/5_3_eco_clock.odb $(TOP_BACK_ENV) TOP_CORNERS='typical fast' \
	  TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_eco_clock.tcl \
	  > $(TOP_BUILD)/5_3_eco_clock.log 2>&1 || { tail -30 $(TOP_BUILD)/5_3_eco_clock.log; exit 1; }
	TOP_INPUT=$(TOP_BUILD)/5_3_eco_clock.odb TOP_ECO_LEAKAGE_OUTPUT=$(TOP_BUILD)/5_3_eco_leakage.odb $(TOP_BACK_ENV) \
	  TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_eco_leakage.tcl \
	  > $(TOP_BUILD)/5_3_eco_leakage.log 2>&1 || { tail -30 $(TOP_BUILD)/5_3_eco_leakage.log; exit 1; }
	rm -f $(TOP_BUILD)/5_3_eco_buffers_drc.rpt $(TOP_BUILD)/5_3_eco_reroute_drc_*.rpt
	TOP_INPUT=$(TOP_BUILD)/5_3_eco_leakage.odb TOP_ECO_BUFFERS_OUTPUT=$(TOP_BUILD)/5_3_eco_buffers.odb \
	  TOP_ECO_LOG=$(TOP_BUILD)/5_3_eco_buffers.log \
	  $(TOP_BACK_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit \
	  $(TOP_BACK_SCRIPTS)/top_eco_buffers.tcl > $(TOP_BUILD)/5_3_eco_buffers.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/5_3_eco_buffers.log; exit 1; }
	if [ ! -f $(TOP_BUILD)/5_3_eco_buffers_drc.rpt ]; then \
	  grep -qx 'endpoints under their target: 0' $(TOP_BUILD)/5_3_eco_buffers.log \
	    || { echo "no router report of the hold buffers' route"; exit 1; }; \
	  echo "hold buffers: no endpoint under its target, so no cell and no route"; \
	fi
	if [ -s $(TOP_BUILD)/5_3_eco_buffers_drc.rpt ]; then \
	  TOP_INPUT=$(TOP_BUILD)/5_3_eco_buffers.odb TOP_REPAIR_DRC=$(TOP_BUILD)/5_3_eco_buffers_drc.rpt \
	    TOP_REPAIR_STEM=$(TOP_BUILD)/5_3_eco_reroute TOP_REPAIR_OUTPUT=$@ TOP_REPAIR_LOG=$(TOP_BUILD)/5_3_eco_reroute.log \
	    $(TOP_BACK_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -threads $(TOP_ROUTE_THREADS) -exit \
	    $(TOP_BACK_SCRIPTS)/top_route_repair.tcl > $(TOP_BUILD)/5_3_eco_reroute.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/5_3_eco_reroute.log; exit 1; }; \
	else \
	  cp $(TOP_BUILD)/5_3_eco_buffers.odb $@; \
	fi
else
	cp $(TOP_BUILD)/5_2_route.odb $@
endif

# fill, final database, DEF, netlist and parasitics
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp
	TOP_INPUT=$(TOP_BUILD)/5_3_eco.odb $(TOP_BACK_OPENROAD) $(TOP_BACK_SCRIPTS)/top_final.tcl \
	  > $(TOP_BUILD)/6_final.log 2>&1 || { tail -30 $(TOP_BUILD)/6_final.log; exit 1; }
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# GDS, streamed by the ORFS merge step from the final DEF in its own results folder, where the KLayout
# technology finds the LEFs. The lane's GDS is merged in; the SRAMs stay empty cells, as the platform
# ships no layout for them. ADDITIONAL_LEFS given here replaces the platform's own additions, so the RVT
# and SLVT cell LEFs are named again.
TOP_GDS_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef) $(abspath $(TOP_LANE_LEF))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_gds.stamp
	mkdir -p $(TOP_BACK_RESULTS) $(TOP_BACK_ORFS)/logs/asap7/courser_tfe/base
	cp $(TOP_BUILD)/6_final.def $(TOP_BACK_RESULTS)/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/courser_tfe/config.mk WORK_HOME=$(TOP_BACK_ORFS) \
	  TOP_SYNTH_SDC=$(CURDIR)/$(TOP_SDC) \
	  ADDITIONAL_LEFS="$(TOP_GDS_LEFS)" \
	  ADDITIONAL_GDS="$(abspath $(TOP_LANE_GDS))" do-gds > $(TOP_BUILD)/6_gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/6_gds.log; exit 1; }
	cp $(TOP_BACK_RESULTS)/6_final.gds $@

# timing of the routed top in each signed-off mode, one corner a session, from the extracted parasitics
top-timing-final: $(TOP_BUILD)/6_final.odb
	for mode in $(TOP_REPORT_MODES); do \
	  for corner in slow fast; do \
	    $(TOP_BACK_ENV) TOP_INPUT=$(TOP_BUILD)/6_final.odb TOP_CORNERS=$$corner TOP_LANE_VIEW=$$mode \
	      SIGNOFF_MODE=$$mode TOP_REPORT=$(TOP_BUILD)/final_timing_$${mode}_$$corner.rpt \
	      openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_BACK_SCRIPTS)/top_report_final.tcl \
	      > $(TOP_BUILD)/final_timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_BUILD)/final_timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -A12 '^== summary' $(TOP_BUILD)/final_timing_$${mode}_$$corner.rpt; \
	  done; \
	done
