# ----------------------------------------------------------------------
# top.mk
# Make rules of the top level and the slice views
# ----------------------------------------------------------------------
# Included after flow.mk, whose recipes and variables it uses.

TOP_DIR     := $(DSCD_BUILD)/dscd_top
VIEW_DIR    := $(DSCD_BUILD)/dscd_slice/views
TOP_RTL     ?= $(call flow_sources,dscd_top)
TOP_SDC     := $(DSCD_ROOT)/flow/constraints/dscd_top.sdc
TOP_SET     := $(DSCD_ROOT)/flow/dscd_top/settings.tcl
TOP_THREADS ?= 4

$(TOP_DIR)/%: FLOW_THREADS = $(TOP_THREADS)
$(VIEW_DIR)/%: FLOW_THREADS = $(TOP_THREADS)

# ----------------------------------------------------------------------
# Slice views (one openroad session each)
# ----------------------------------------------------------------------
# Each Liberty view is written with its own corner alone loaded. The
# views come from the slice's routed database once it exists, and from
# its placed one before, or from SLICE_SOURCE, a database of the slice's
# build folder. It is named through its parent folder, so that no rule
# of the slice matches it: the views read the slice as it stands, and
# only the slice's own targets rebuild it.
SLICE_SOURCE ?= $(firstword $(wildcard $(SLICE_DIR)/6_final.odb) $(SLICE_DIR)/place.odb)
VIEW_SOURCE  := $(SLICE_DIR)/../dscd_slice/$(notdir $(SLICE_SOURCE))
VIEW_INPUTS  := $(VIEW_SOURCE) $(FLOW_COMMON) $(DSCD_ROOT)/flow/abstract.tcl \
               $(DSCD_ROOT)/flow/dscd_top/slice_view.sdc

# $(1) view (lef, slow, fast or typical)
define slice_view
	@$(call level_lock,$(DSCD_BUILD)/dscd_slice)
	mkdir -p $(VIEW_DIR)
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_slice DSCD_STAGE=views DSCD_VIEW=$(1) DSCD_VIEW_SOURCE=$(VIEW_SOURCE) \
	  /usr/bin/time -f "dscd_slice view $(1) %e s" -o $(VIEW_DIR)/$(1).time \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/abstract.tcl \
	  > $(VIEW_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(VIEW_DIR)/$(1).log; exit 1; }
	cat $(VIEW_DIR)/$(1).time
endef

$(VIEW_DIR)/dscd_slice.lef: $(VIEW_INPUTS)
	$(call slice_view,lef)

$(VIEW_DIR)/dscd_slice_%.lib: $(VIEW_INPUTS)
	$(call slice_view,$*)

SLICE_VIEWS := $(VIEW_DIR)/dscd_slice.lef $(VIEW_DIR)/dscd_slice_slow.lib \
               $(VIEW_DIR)/dscd_slice_fast.lib $(VIEW_DIR)/dscd_slice_typical.lib

# ----------------------------------------------------------------------
# dscd_top
# ----------------------------------------------------------------------
$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(DSCD_ROOT)/flow/dscd_top/config.mk
	$(call flow_synth,dscd_top,$(TOP_RTL))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/1_synth.v $(VIEW_DIR)/dscd_slice.lef $(FLOW_COMMON) $(TOP_SET) \
                          $(DSCD_ROOT)/flow/dscd_top/floorplan.tcl
	$(call flow_stage,dscd_top,floorplan,flow/dscd_top/floorplan.tcl)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/floorplan.odb $(FLOW_COMMON) $(TOP_SET) $(DSCD_ROOT)/flow/scan.tcl
	$(call flow_stage,dscd_top,scan,flow/scan.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/scan.odb $(FLOW_COMMON) $(TOP_SET) $(DSCD_ROOT)/flow/dscd_top/pdn.tcl
	$(call flow_stage,dscd_top,pdn,flow/dscd_top/pdn.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb $(VIEW_DIR)/dscd_slice_slow.lib $(TOP_SDC) $(FLOW_COMMON) $(TOP_SET) \
                      $(DSCD_ROOT)/flow/scan_chains.tcl $(DSCD_ROOT)/flow/dscd_top/stage.tcl $(DSCD_ROOT)/flow/dscd_top/place.tcl
	$(call flow_stage,dscd_top,place,flow/dscd_top/place.tcl)

TOP_LATER := $(VIEW_DIR)/dscd_slice_slow.lib $(VIEW_DIR)/dscd_slice_fast.lib $(TOP_SDC) $(FLOW_COMMON) $(TOP_SET) \
             $(DSCD_ROOT)/flow/dscd_top/stage.tcl

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(TOP_LATER) $(DSCD_ROOT)/flow/dscd_top/cts.tcl
	$(call flow_stage,dscd_top,cts,flow/dscd_top/cts.tcl)

$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb $(TOP_LATER) $(DSCD_ROOT)/flow/dscd_top/route.tcl \
                      $(DSCD_ROOT)/flow/eco_swap.tcl $(DSCD_ROOT)/flow/hold_swap.tcl \
                      $(DSCD_ROOT)/flow/dscd_top/hold_cells.tcl
	$(call flow_stage,dscd_top,route,flow/dscd_top/route.tcl)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/route.odb $(TOP_LATER) $(DSCD_ROOT)/flow/dscd_top/final.tcl
	$(call flow_stage,dscd_top,final,flow/dscd_top/final.tcl)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# KLayout streams the final DEF with the cells' and the slice's GDS. Its
# technology file names the LEFs relative to the DEF's folder, or the
# stream loses its vias with a warning only. The kit's SRAMs have a LEF
# and no GDS, so their cells stay empty in the slice's stream. The
# slice's stream is named through its parent folder, as its database is.
TOP_GDS_INPUTS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                  $(SLICE_DIR)/../dscd_slice/6_final.gds
TOP_LEFS       := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(VIEW_DIR)/dscd_slice.lef
PYTHON_EXE     ?= python3

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_GDS_INPUTS)
	@$(call level_lock,$(TOP_DIR))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_DIR)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	cd $(TOP_DIR) && GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "dscd_top gds %e s" -o $(TOP_DIR)/gds.time \
	  klayout -zz -rd design_name=dscd_top -rd in_def=6_final.def -rd in_files="$(TOP_GDS_INPUTS)" \
	  -rd seal_file= -rd out_file=$(TOP_DIR)/6_final.partial.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	mv $(TOP_DIR)/6_final.partial.gds $@
	cat $(TOP_DIR)/gds.time

# ----------------------------------------------------------------------
# Hand-off views (revision A)
# ----------------------------------------------------------------------
# GDS, netlist and SPEF are the final stage's. ASAP7 has one set of
# extraction rules, so each corner's SPEF is the same extraction.
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_INPUTS := $(TOP_DIR)/6_final.odb $(FLOW_COMMON) $(TOP_SET) $(DSCD_ROOT)/flow/dscd_top/views.tcl

# $(1) view (lef, sdc, slow, fast or typical)
define top_view
	@$(call level_lock,$(TOP_DIR))
	mkdir -p $(TOP_VIEW_DIR)
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_top DSCD_STAGE=views DSCD_VIEW=$(1) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/dscd_top/views.tcl \
	  > $(TOP_VIEW_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(TOP_VIEW_DIR)/$(1).log; exit 1; }
	tail -1 $(TOP_VIEW_DIR)/$(1).log
endef

$(TOP_VIEW_DIR)/dscd_top.lef: $(TOP_VIEW_INPUTS)
	$(call top_view,lef)

$(TOP_VIEW_DIR)/dscd_top.sdc: $(TOP_VIEW_INPUTS) $(TOP_SDC) $(VIEW_DIR)/dscd_slice_slow.lib
	$(call top_view,sdc)

$(TOP_VIEW_DIR)/dscd_top_%.lib: $(TOP_VIEW_INPUTS) $(DSCD_ROOT)/flow/dscd_top/top_view.sdc $(VIEW_DIR)/dscd_slice_%.lib
	$(call top_view,$*)

$(TOP_VIEW_DIR)/dscd_top.gds: $(TOP_DIR)/6_final.gds
	@$(call level_lock,$(TOP_DIR))
	mkdir -p $(TOP_VIEW_DIR)
	cp $< $@

$(TOP_VIEW_DIR)/dscd_top.v: $(TOP_DIR)/6_final.odb
	@$(call level_lock,$(TOP_DIR))
	mkdir -p $(TOP_VIEW_DIR)
	cp $(TOP_DIR)/6_final.v $@

$(TOP_VIEW_DIR)/dscd_top_%.spef: $(TOP_DIR)/6_final.odb
	@$(call level_lock,$(TOP_DIR))
	mkdir -p $(TOP_VIEW_DIR)
	cp $(TOP_DIR)/6_final.spef $@

TOP_HANDOFF := $(addprefix $(TOP_VIEW_DIR)/,dscd_top.gds dscd_top.lef dscd_top.v dscd_top.sdc \
               $(foreach corner,slow fast typical,dscd_top_$(corner).lib dscd_top_$(corner).spef))

# Sign-off modes at the slow corner, each in its own session
$(TOP_DIR)/place.%.timing.txt: $(TOP_DIR)/place.odb $(VIEW_DIR)/dscd_slice_slow.lib $(TOP_SDC) $(DSCD_ROOT)/flow/dscd_top/report.tcl
	@$(call level_lock,$(TOP_DIR))
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_top DSCD_STAGE=place DSCD_MODE=$* \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/dscd_top/report.tcl \
	  > $(TOP_DIR)/place.$*.log 2>&1 \
	  || { tail -40 $(TOP_DIR)/place.$*.log; exit 1; }
	head -1 $@

# Picture of a stage for the run records; save_image only warns
# when it cannot write, so the file is tested.
# The merged GDS by region: the strip's and the column's cells, the
# slices with their SRAMs, and the M7 stripes reserved for the SoC
top_setting  = $(shell awk '$$1 == "set" && $$2 == "$(1)" { print $$3 }' $(TOP_SET))
TOP_STRIPES  = $(call top_setting,m7_offset),$(call top_setting,m7_pitch),$(call top_setting,reserve_period),$(call top_setting,reserve_tracks)

$(TOP_DIR)/6_final.gds.png: $(TOP_DIR)/6_final.gds $(DSCD_ROOT)/flow/gds_image.py $(TOP_SET)
	@$(call level_lock,$(TOP_DIR))
	QT_QPA_PLATFORM=offscreen klayout -z -rd gds=$< -rd out=$@ -rd width=1600 -rd height=1000 \
	  -rd lefs="$(PICTURE_LEFS)" -rd blocks=dscd_slice -rd stripes=$(TOP_STRIPES) \
	  -r $(DSCD_ROOT)/flow/gds_image.py
	test -s $@

$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb $(DSCD_ROOT)/flow/dscd_top/image.tcl
	@$(call level_lock,$(TOP_DIR))
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_top DSCD_STAGE=$* DSCD_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/dscd_top/image.tcl > $(TOP_DIR)/$*.image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$*.image.log; exit 1; }
	test -s $@

.PHONY: views-slice synth-top floorplan-top scan-top pdn-top place-top image-top cts-top route-top final-top \
        gds-top views-top image-final-top
views-slice: $(SLICE_VIEWS)
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
scan-top: $(TOP_DIR)/scan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.func.timing.txt $(TOP_DIR)/place.shift.timing.txt
image-top: $(TOP_DIR)/place.png
image-final-top: $(TOP_DIR)/6_final.png $(TOP_DIR)/6_final.gds.png
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds
views-top: $(TOP_HANDOFF)
