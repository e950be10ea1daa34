# ----------------------------------------------------------------------
# top_b.mk
# Make rules of revision B's top and views of both revisions
# ----------------------------------------------------------------------
# Included after top.mk. Revision B's top is a level of its own
# (dscd_top_b) whose stages run on revision A's scan netlist and A's
# final database, with revision B's slice.

TOP_B_DIR        := $(DSCD_BUILD)/dscd_top_b
SLICE_B_DIR      := $(DSCD_BUILD)/dscd_slice_b
SLICE_B_VIEW_DIR := $(SLICE_B_DIR)/views
TOP_B_SET        := $(TOP_SET) $(DSCD_ROOT)/flow/dscd_top_b/settings.tcl
TOP_FROZEN       := $(TOP_DIR)/scan_stitched.v

$(TOP_B_DIR)/%: FLOW_THREADS = $(TOP_THREADS)
$(SLICE_B_VIEW_DIR)/%: FLOW_THREADS = $(TOP_THREADS)

# ----------------------------------------------------------------------
# Revision A's scan netlist
# ----------------------------------------------------------------------
# A's scan database stitched in the chain order that A's place stage
# recorded, without the buffers of A's placement repair. It is B's input
# and the start of B's frozen netlist check.
$(TOP_FROZEN): $(TOP_DIR)/scan.odb $(TOP_DIR)/place.odb $(FLOW_COMMON) $(TOP_SET) \
               $(DSCD_ROOT)/flow/scan_chains.tcl $(DSCD_ROOT)/flow/dscd_top_b/frozen.tcl
	$(call flow_stage,dscd_top,frozen,flow/dscd_top_b/frozen.tcl)

# ----------------------------------------------------------------------
# Revision B's slice views (one openroad session each)
# ----------------------------------------------------------------------
# From B's routed slice once it exists, and from its placed one before.
# Named through the parent folder, as revision A's source is.
SLICE_B_SOURCE      ?= $(firstword $(wildcard $(SLICE_B_DIR)/6_final.odb) $(SLICE_B_DIR)/place.odb)
SLICE_B_VIEW_SOURCE := $(SLICE_B_DIR)/../dscd_slice_b/$(notdir $(SLICE_B_SOURCE))
SLICE_B_VIEW_INPUTS := $(SLICE_B_VIEW_SOURCE) $(FLOW_COMMON) $(DSCD_ROOT)/flow/abstract.tcl \
                       $(DSCD_ROOT)/flow/dscd_top/slice_view.sdc

# $(1) view (lef, slow, fast or typical)
define slice_b_view
	@$(call level_lock,$(SLICE_B_DIR))
	mkdir -p $(SLICE_B_VIEW_DIR)
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_slice DSCD_REVISION=B DSCD_STAGE=views DSCD_VIEW=$(1) \
	  DSCD_VIEW_SOURCE=$(SLICE_B_VIEW_SOURCE) \
	  /usr/bin/time -f "dscd_slice_b view $(1) %e s" -o $(SLICE_B_VIEW_DIR)/$(1).time \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/abstract.tcl \
	  > $(SLICE_B_VIEW_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(SLICE_B_VIEW_DIR)/$(1).log; exit 1; }
	cat $(SLICE_B_VIEW_DIR)/$(1).time
endef

$(SLICE_B_VIEW_DIR)/dscd_slice.lef: $(SLICE_B_VIEW_INPUTS)
	$(call slice_b_view,lef)

$(SLICE_B_VIEW_DIR)/dscd_slice_%.lib: $(SLICE_B_VIEW_INPUTS)
	$(call slice_b_view,$*)

SLICE_B_VIEWS := $(SLICE_B_VIEW_DIR)/dscd_slice.lef $(foreach corner,slow fast typical,$(SLICE_B_VIEW_DIR)/dscd_slice_$(corner).lib)

# ----------------------------------------------------------------------
# dscd_top_b
# ----------------------------------------------------------------------
# A's scan chains stand in the netlist, so B has no scan stage: the
# power grid starts from the floorplan.
$(TOP_B_DIR)/floorplan.odb: $(TOP_FROZEN) $(TOP_DIR)/6_final.odb $(SLICE_B_VIEW_DIR)/dscd_slice.lef $(FLOW_COMMON) \
                            $(TOP_B_SET) $(DSCD_ROOT)/flow/dscd_top_b/floorplan.tcl
	$(call flow_stage,dscd_top_b,floorplan,flow/dscd_top_b/floorplan.tcl)

$(TOP_B_DIR)/scan.odb: $(TOP_B_DIR)/floorplan.odb
	@$(call level_lock,$(TOP_B_DIR))
	cp $< $@

$(TOP_B_DIR)/pdn.odb: $(TOP_B_DIR)/scan.odb $(FLOW_COMMON) $(TOP_B_SET) $(DSCD_ROOT)/flow/dscd_top/pdn.tcl
	$(call flow_stage,dscd_top_b,pdn,flow/dscd_top/pdn.tcl)

$(TOP_B_DIR)/place.odb: $(TOP_B_DIR)/pdn.odb $(SLICE_B_VIEW_DIR)/dscd_slice_slow.lib $(TOP_SDC) $(FLOW_COMMON) \
                        $(TOP_B_SET) $(DSCD_ROOT)/flow/dscd_top/stage.tcl $(DSCD_ROOT)/flow/dscd_top_b/place.tcl
	$(call flow_stage,dscd_top_b,place,flow/dscd_top_b/place.tcl)

TOP_B_LATER := $(SLICE_B_VIEW_DIR)/dscd_slice_slow.lib $(SLICE_B_VIEW_DIR)/dscd_slice_fast.lib $(TOP_SDC) \
               $(FLOW_COMMON) $(TOP_B_SET) $(DSCD_ROOT)/flow/dscd_top/stage.tcl

$(TOP_B_DIR)/cts.odb: $(TOP_B_DIR)/place.odb $(TOP_B_LATER) $(DSCD_ROOT)/flow/dscd_top/cts.tcl
	$(call flow_stage,dscd_top_b,cts,flow/dscd_top/cts.tcl)

$(TOP_B_DIR)/route.odb: $(TOP_B_DIR)/cts.odb $(TOP_B_LATER) $(DSCD_ROOT)/flow/dscd_top/route.tcl \
                      $(DSCD_ROOT)/flow/eco_swap.tcl $(DSCD_ROOT)/flow/hold_swap.tcl \
                      $(DSCD_ROOT)/flow/dscd_top/hold_cells.tcl
	$(call flow_stage,dscd_top_b,route,flow/dscd_top/route.tcl)

$(TOP_B_DIR)/6_final.odb: $(TOP_B_DIR)/route.odb $(TOP_B_LATER) $(DSCD_ROOT)/flow/dscd_top/final.tcl
	$(call flow_stage,dscd_top_b,final,flow/dscd_top/final.tcl)

# ----------------------------------------------------------------------
# GDS of revision B
# ----------------------------------------------------------------------
# As revision A's, with B's slice stream, which exists only once B's
# slice is final.
TOP_B_GDS_INPUTS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                    $(SLICE_B_DIR)/../dscd_slice_b/6_final.gds
TOP_B_LEFS       := $(filter-out $(VIEW_DIR)/dscd_slice.lef,$(TOP_LEFS)) $(SLICE_B_VIEW_DIR)/dscd_slice.lef

$(TOP_B_DIR)/6_final.gds: $(TOP_B_DIR)/6_final.odb $(TOP_B_GDS_INPUTS)
	@$(call level_lock,$(TOP_B_DIR))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_B_DIR)/klayout.lyt \
	  --lef-files $(TOP_B_LEFS) --reference-dir $(TOP_B_DIR)
	cd $(TOP_B_DIR) && GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "dscd_top_b gds %e s" -o $(TOP_B_DIR)/gds.time \
	  klayout -zz -rd design_name=dscd_top -rd in_def=6_final.def -rd in_files="$(TOP_B_GDS_INPUTS)" \
	  -rd seal_file= -rd out_file=$(TOP_B_DIR)/6_final.partial.gds -rd tech_file=$(TOP_B_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_B_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_B_DIR)/gds.log; exit 1; }
	mv $(TOP_B_DIR)/6_final.partial.gds $@
	cat $(TOP_B_DIR)/gds.time

# ----------------------------------------------------------------------
# Hand-off views of revision B
# ----------------------------------------------------------------------
TOP_B_VIEW_DIR    := $(TOP_B_DIR)/views
TOP_B_VIEW_INPUTS := $(TOP_B_DIR)/6_final.odb $(FLOW_COMMON) $(TOP_B_SET) $(DSCD_ROOT)/flow/dscd_top/views.tcl

# $(1) view (lef, slow, fast or typical)
define top_b_view
	@$(call level_lock,$(TOP_B_DIR))
	mkdir -p $(TOP_B_VIEW_DIR)
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_top_b DSCD_STAGE=views DSCD_VIEW=$(1) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/dscd_top/views.tcl \
	  > $(TOP_B_VIEW_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(TOP_B_VIEW_DIR)/$(1).log; exit 1; }
	tail -1 $(TOP_B_VIEW_DIR)/$(1).log
endef

$(TOP_B_VIEW_DIR)/dscd_top.lef: $(TOP_B_VIEW_INPUTS)
	$(call top_b_view,lef)

$(TOP_B_VIEW_DIR)/dscd_top_%.lib: $(TOP_B_VIEW_INPUTS) $(DSCD_ROOT)/flow/dscd_top/top_view.sdc \
                                  $(SLICE_B_VIEW_DIR)/dscd_slice_%.lib
	$(call top_b_view,$*)

$(TOP_B_VIEW_DIR)/dscd_top.gds: $(TOP_B_DIR)/6_final.gds
	@$(call level_lock,$(TOP_B_DIR))
	mkdir -p $(TOP_B_VIEW_DIR)
	cp $< $@

$(TOP_B_VIEW_DIR)/dscd_top.v: $(TOP_B_DIR)/6_final.odb
	@$(call level_lock,$(TOP_B_DIR))
	mkdir -p $(TOP_B_VIEW_DIR)
	cp $(TOP_B_DIR)/6_final.v $@

$(TOP_B_VIEW_DIR)/dscd_top_%.spef: $(TOP_B_DIR)/6_final.odb
	@$(call level_lock,$(TOP_B_DIR))
	mkdir -p $(TOP_B_VIEW_DIR)
	cp $(TOP_B_DIR)/6_final.spef $@

# ----------------------------------------------------------------------
# Constraints by mode and pin table (both revisions)
# ----------------------------------------------------------------------
# $(1) level, $(2) build folder, $(3) mode
define top_mode_sdc
	@$(call level_lock,$(2))
	mkdir -p $(2)/views
	cd $(DSCD_ROOT) && DSCD_LEVEL=$(1) DSCD_STAGE=views DSCD_MODE=$(3) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/dscd_top/mode_sdc.tcl \
	  > $(2)/views/$(3).sdc.log 2>&1 \
	  || { tail -40 $(2)/views/$(3).sdc.log; exit 1; }
	tail -1 $(2)/views/$(3).sdc.log
endef

$(TOP_VIEW_DIR)/dscd_top.%.sdc: $(TOP_VIEW_INPUTS) $(TOP_SDC) $(VIEW_DIR)/dscd_slice_slow.lib \
                                $(DSCD_ROOT)/flow/dscd_top/mode_sdc.tcl
	$(call top_mode_sdc,dscd_top,$(TOP_DIR),$*)

$(TOP_B_VIEW_DIR)/dscd_top.%.sdc: $(TOP_B_VIEW_INPUTS) $(TOP_SDC) $(SLICE_B_VIEW_DIR)/dscd_slice_slow.lib \
                                  $(DSCD_ROOT)/flow/dscd_top/mode_sdc.tcl
	$(call top_mode_sdc,dscd_top_b,$(TOP_B_DIR),$*)

# The table is read from the hand-off abstract, as the SoC reads it.
$(TOP_VIEW_DIR)/dscd_top.pins.txt: $(TOP_VIEW_DIR)/dscd_top.lef $(DSCD_ROOT)/scripts/check_pins.py
	cd $(DSCD_ROOT) && python3 scripts/check_pins.py table $< $@

$(TOP_B_VIEW_DIR)/dscd_top.pins.txt: $(TOP_B_VIEW_DIR)/dscd_top.lef $(DSCD_ROOT)/scripts/check_pins.py
	cd $(DSCD_ROOT) && python3 scripts/check_pins.py table $< $@

TOP_MODE_VIEWS   := dscd_top.func.sdc dscd_top.shift.sdc dscd_top.pins.txt
TOP_A_EXTRA      := $(addprefix $(TOP_VIEW_DIR)/,$(TOP_MODE_VIEWS))
TOP_B_HANDOFF    := $(addprefix $(TOP_B_VIEW_DIR)/,dscd_top.gds dscd_top.lef dscd_top.v $(TOP_MODE_VIEWS) \
                    $(foreach corner,slow fast typical,dscd_top_$(corner).lib dscd_top_$(corner).spef))

.PHONY: frozen-top views-slice-b floorplan-top-b pdn-top-b place-top-b cts-top-b route-top-b final-top-b \
        gds-top-b views-top-modes views-top-b
frozen-top: $(TOP_FROZEN)
views-slice-b: $(SLICE_B_VIEWS)
floorplan-top-b: $(TOP_B_DIR)/floorplan.odb
pdn-top-b: $(TOP_B_DIR)/pdn.odb
place-top-b: $(TOP_B_DIR)/place.odb
cts-top-b: $(TOP_B_DIR)/cts.odb
route-top-b: $(TOP_B_DIR)/route.odb
final-top-b: $(TOP_B_DIR)/6_final.odb
gds-top-b: $(TOP_B_DIR)/6_final.gds
views-top-modes: $(TOP_A_EXTRA)
views-top-b: $(TOP_B_HANDOFF)
