# Top level, courser_tfe: synthesis, floorplan and placement

TOP_BUILD ?= build/courser_tfe
TOP_SCRIPTS := flow/scripts
TOP_ORFS := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_YOSYS := $(TOP_ORFS)/results/asap7/courser_tfe/base/1_2_yosys.v
TOP_NETLIST := $(TOP_BUILD)/1_synth.v
TOP_THREADS ?= 8
# Placement is pinned at the thread count of the run that the sign-off database comes from (top-place-9).
TOP_PLACE_THREADS ?= 6

# constraints, one mode per session
TOP_SDC ?= constraints/courser_tfe.sdc
TOP_MODE ?= flow

# lane views, one per mode and corner, written from the routed lane with its extracted parasitics.
# CI, which builds the lane only to placement, passes the placed database and no SPEF. The flow
# mode takes the func_a view. Sign-off takes one view per corner for every mode (tfe_lane_SS.lib
# and so on), in which the top's case analysis picks the lanes' clock.
TOP_LANE_ODB ?= $(or $(LANE_BUILD),build/tfe_lane)/6_final.odb
TOP_LANE_SPEF ?= $(if $(filter %/6_final.odb,$(TOP_LANE_ODB)),$(TOP_LANE_ODB:.odb=.spef))
TOP_LANE_SDC ?= constraints/tfe_lane.sdc
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_MODES := func_a func_b shift
TOP_VIEW_NAMES := all $(TOP_VIEW_MODES)
TOP_VIEW_CORNERS := SS TT FF
TOP_LANE_VIEW = $(if $(filter flow,$(TOP_MODE)),func_a,$(TOP_MODE))
TOP_LANE_LEF ?= $(TOP_VIEWS)/tfe_lane.lef
TOP_LANE_LIB ?= $(TOP_VIEWS)/tfe_lane_$(TOP_LANE_VIEW)_SS.lib
TOP_VIEW_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/tfe_lane_$(corner).lib \
  $(foreach view,$(TOP_VIEW_MODES),$(TOP_VIEWS)/tfe_lane_$(view)_$(corner).lib))

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TOP_THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) \
  TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB=$(TOP_LANE_LIB) \
  TOP_SDC=$(TOP_SDC) SIGNOFF_MODE=$(TOP_MODE) TMPDIR=/tmp
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -threads $(TOP_THREADS) -exit

# The DFFHQx4 flop has no scan twin, and the platform overwrites DONT_USE_CELLS unless
# it comes from the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Content stamps: a stamp is rewritten only when the hashes of its inputs change, so
# a stage reruns on a changed file and not on a touched one.
define top_stamp
$(TOP_BUILD)/$(1).stamp: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new || { rm -f $$@.new; echo "$$@: missing input"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TOP_RTL = $(if $(TOP_VERILOG_FILES),$(TOP_VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
TOP_LIB_TCL := $(TOP_SCRIPTS)/top_libraries.tcl

# Synthesis that keeps every RTL register under its own name, for the sign-off comparison with the RTL
# (flow/courser_tfe/keep_registers.tcl): without it, 21 registers that synthesis folds as constants have
# no partner in the final netlist (run top-signoff-3). TOP_KEEP_REGISTERS=0 gives the plain synthesis.
TOP_KEEP_REGISTERS ?= 1
TOP_SYNTH_HOOK = $(if $(filter 1,$(TOP_KEEP_REGISTERS)),flow/courser_tfe/keep_registers.tcl)

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) flow/courser_tfe/config.mk $(TOP_SYNTH_HOOK),$(TOP_DONT_USE)$(if $(TOP_SYNTH_HOOK), keep registers)))
$(eval $(call top_stamp,views,$(TOP_LANE_ODB) $(TOP_LANE_SPEF) $(TOP_LANE_SDC) $(TOP_LIB_TCL) $(TOP_SCRIPTS)/top_lane_views.tcl,))
$(eval $(call top_stamp,floorplan,$(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LIB_TCL) $(TOP_SCRIPTS)/top_floorplan.tcl,))
$(eval $(call top_stamp,place,$(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_LANE_LIB) $(TOP_LIB_TCL) $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/top_padding.tcl,$(TOP_MODE)))
$(eval $(call top_stamp,ir,$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/sources.txt $(TOP_SCRIPTS)/top_ir.tcl,))

# Each stamp follows the stage before it, so a later target rebuilds the chain up to it. Without this, a new
# lane abstract reached the views but not the floorplan database that placement reads.
$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) $(TOP_VIEWS)/tfe_lane.lef
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/ir.stamp: $(TOP_BUILD)/2_floorplan.odb

.PHONY: top-synth top-views top-floorplan top-place top-timing top-ir top-bumps top-check FORCE
FORCE:

top-synth: $(TOP_NETLIST)
top-views: $(TOP_VIEWS)/tfe_lane.lef
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-ir: $(TOP_BUILD)/ir/summary.txt

# Yosys writes the black box's default parameters into its instances, which the
# netlist reader of OpenROAD refuses, so they are dropped from the copy.
$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_ORFS)/results $(TOP_ORFS)/logs $(TOP_ORFS)/reports $(TOP_ORFS)/objects
	SIGNOFF_MODE=flow $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/courser_tfe/config.mk \
	  WORK_HOME=$(TOP_ORFS) TOP_SYNTH_SDC=$(CURDIR)/$(TOP_SDC) \
	  $(if $(TOP_VERILOG_FILES),TOP_VERILOG_FILES="$(abspath $(TOP_VERILOG_FILES))") \
	  $(if $(TOP_SYNTH_HOOK),SYNTH_CANONICALIZE_TCL=$(CURDIR)/$(TOP_SYNTH_HOOK)) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_YOSYS)
	perl -0pe 's/\btfe_lane\s+#\((?:[^()]|\([^()]*\))*\)\s*/tfe_lane /g' $(TOP_YOSYS) > $@
	cp $(TOP_ORFS)/reports/asap7/courser_tfe/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# One session per mode and corner, with one corner loaded: with several, every view gets
# the slow clock-to-output. The four views of a corner run side by side, one thread each.
$(TOP_VIEWS)/tfe_lane.lef: $(TOP_BUILD)/views.stamp
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEW_LIBS) $@
	for corner in $(TOP_VIEW_CORNERS); do \
	  pids=""; \
	  for view in $(TOP_VIEW_NAMES); do \
	    $(TOP_ENV) TOP_LANE_ODB=$(TOP_LANE_ODB) TOP_LANE_SPEF=$(TOP_LANE_SPEF) TOP_LANE_SDC=$(TOP_LANE_SDC) \
	      TOP_VIEW_DIR=$(TOP_VIEWS) TOP_LANE_VIEW=$$view TOP_CORNER=$$corner \
	      openroad -no_init -threads 1 -exit $(TOP_SCRIPTS)/top_lane_views.tcl \
	      > $(TOP_VIEWS)/$${view}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { tail -20 $(TOP_VIEWS)/*_$$corner.log; exit 1; }; done; \
	done
	test -s $@
	for lib in $(TOP_VIEW_LIBS); do test -s $$lib || { echo "missing $$lib"; exit 1; }; done
$(TOP_VIEW_LIBS): $(TOP_VIEWS)/tfe_lane.lef

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/2_floorplan.log; exit 1; }

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_ENV) TOP_THREADS=$(TOP_PLACE_THREADS) openroad -no_init -threads $(TOP_PLACE_THREADS) -exit $(TOP_SCRIPTS)/top_place.tcl > $(TOP_BUILD)/3_place.log 2>&1 || { tail -30 $(TOP_BUILD)/3_place.log; exit 1; }

$(TOP_BUILD)/ir/summary.txt: $(TOP_BUILD)/ir.stamp
	mkdir -p $(TOP_BUILD)/ir
	$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_ir.tcl > $(TOP_BUILD)/ir/ir.log 2>&1 || { tail -30 $(TOP_BUILD)/ir/ir.log; exit 1; }

# The bump sites follow the floorplan; sign-off reads the committed copy.
top-bumps: $(TOP_BUILD)/2_floorplan.odb
	cp $(TOP_BUILD)/bumps.toml signoff/courser_tfe.bumps.toml

# floorplan targets: columns, SRAM pairs, pin sides, M7 reserve and bumps
top-check: $(TOP_BUILD)/2_floorplan.odb
	TOP_CHECK_ODB=$< TOP_CHECK_BUMPS=signoff/courser_tfe.bumps.toml TOP_CHECK_BUILT_BUMPS=$(TOP_BUILD)/bumps.toml \
	  openroad -no_init -exit scripts/check_top_floorplan.tcl

# worst paths of the placed top in each signed-off mode, with that mode's lane view
top-timing: $(TOP_BUILD)/3_place.odb $(TOP_VIEW_LIBS)
	for mode in $(TOP_VIEW_MODES); do \
	  $(TOP_ENV) SIGNOFF_MODE=$$mode TOP_LANE_LIB=$(TOP_VIEWS)/tfe_lane_$${mode}_SS.lib \
	    TOP_REPORT=$(TOP_BUILD)/3_place_timing_$$mode.rpt \
	    openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_SCRIPTS)/top_report_timing.tcl \
	    > $(TOP_BUILD)/3_place_timing_$$mode.log 2>&1 || { tail -20 $(TOP_BUILD)/3_place_timing_$$mode.log; exit 1; }; \
	  grep -A4 '^== summary' $(TOP_BUILD)/3_place_timing_$$mode.rpt; \
	done
