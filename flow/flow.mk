# ----------------------------------------------------------------------
# flow.mk
# Make rules of the physical flow, per level
# ----------------------------------------------------------------------

DSCD_FLOW_GOAL := $(.DEFAULT_GOAL)

DSCD_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DSCD_BUILD   := $(DSCD_ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_TIMING_DRIVEN ?= 1
FLOW_REPAIR_TIMING ?= 1

# One make run at a time writes in a level's folder. Sub-makes inherit
# the first make's process number and so count as the same run.
ifndef DSCD_MAKE_PID
DSCD_MAKE_PID := $(shell echo $$PPID)
endif
export DSCD_MAKE_PID
level_lock = $(DSCD_ROOT)/flow/level_lock.sh $(patsubst %/,%,$(1)) $(DSCD_MAKE_PID)

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS with '=', so the full list goes on make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# RTL of each level as the design description lists it
flow_sources = $(addprefix $(DSCD_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DSCD_ROOT)/designs/$(1).json))
SLICE_RTL ?= $(call flow_sources,dscd_slice)

# ----------------------------------------------------------------------
# Synthesis (ORFS up to the netlist)
# ----------------------------------------------------------------------
# $(1) level, $(2) sources
define flow_synth
	@$(call level_lock,$(DSCD_BUILD)/$(1))
	rm -rf $(DSCD_BUILD)/$(1)/orfs
	mkdir -p $(DSCD_BUILD)/$(1)
	/usr/bin/time -f "$(1) synth %e s" -o $(DSCD_BUILD)/$(1)/synth.time \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(DSCD_ROOT)/flow/$(1)/config.mk \
	    WORK_HOME=$(DSCD_BUILD)/$(1)/orfs \
	    DSCD_ROOT=$(DSCD_ROOT) DSCD_RTL="$(2)" \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	    $(DSCD_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $(DSCD_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -40 $(DSCD_BUILD)/$(1)/synth.log; exit 1; }
	cp $(DSCD_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(DSCD_BUILD)/$(1)/1_synth.v
	cp $(DSCD_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(DSCD_BUILD)/$(1)/synth_stat.txt
	cat $(DSCD_BUILD)/$(1)/synth.time
endef

# ----------------------------------------------------------------------
# Own stages (one openroad session each)
# ----------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) script, $(4) build folder (default
# build/LEVEL), $(5) more environment
define flow_stage
	@$(call level_lock,$(or $(4),$(DSCD_BUILD)/$(1)))
	cd $(DSCD_ROOT) && DSCD_LEVEL=$(1) DSCD_STAGE=$(2) DSCD_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN) \
	  DSCD_REPAIR_TIMING=$(FLOW_REPAIR_TIMING) $(5) \
	  /usr/bin/time -f "$(1) $(2) %e s" -o $(or $(4),$(DSCD_BUILD)/$(1))/$(2).time \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(3) \
	  > $(or $(4),$(DSCD_BUILD)/$(1))/$(2).log 2>&1 \
	  || { tail -40 $(or $(4),$(DSCD_BUILD)/$(1))/$(2).log; exit 1; }
	cat $(or $(4),$(DSCD_BUILD)/$(1))/$(2).time
endef

# $(1) level, $(2) stage, $(3) mode, $(4) build folder, $(5) more environment;
# the target is the timing summary, and its log takes the same name
define flow_report
	@$(call level_lock,$(4))
	cd $(DSCD_ROOT) && DSCD_LEVEL=$(1) DSCD_STAGE=$(2) DSCD_MODE=$(3) $(5) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/report.tcl \
	  > $(@:.timing.txt=.log) 2>&1 \
	  || { tail -40 $(@:.timing.txt=.log); exit 1; }
	head -1 $@
endef

FLOW_COMMON := $(DSCD_ROOT)/flow/common.tcl

# ----------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------
# A stage's stamp lists the md5 sums of its input files, of the sections
# of the settings that it reads and its make switches. The stamp is
# rewritten only when that list changes, so a stage reruns on changed
# content and never on a newer date alone.
settings_section = awk -v title='\# $(subst _, ,$(1))' '/^\# -+$$/ { rules++; next } rules % 2 { on = ($$0 == title); next } on' $(2)

# $(1) settings file, $(2) its sections (spaces in a title as '_'), $(3) switches
define content_stamp
	@$(call level_lock,$(dir $@))
	@{ md5sum $(sort $(filter-out FORCE,$^)); \
	   $(foreach section,$(2),printf '%s  ' '$(subst _, ,$(section))'; $(call settings_section,$(section),$(1)) | md5sum;) \
	   echo 'switches $(strip $(3))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# dscd_slice
# ----------------------------------------------------------------------
# Revision A is the full slice. Revision B cedes a strip at the north
# edge and builds in its own folder from revision A's scan-inserted
# netlist and outline, with A's chains and no scan stage of its own.
DSCD_REVISION ?= A
SLICE_DIR   := $(DSCD_BUILD)/dscd_slice$(if $(filter B,$(DSCD_REVISION)),_b)
SLICE_SYNTH := $(DSCD_BUILD)/dscd_slice/1_synth.v
SLICE_SCAN_INSERTED := $(DSCD_BUILD)/dscd_slice/scan_inserted.v
ifeq ($(DSCD_REVISION),B)
SLICE_NETLIST   := $(SLICE_SCAN_INSERTED) $(DSCD_BUILD)/dscd_slice/floorplan.odb
SLICE_PDN_FROM  := floorplan
else
SLICE_NETLIST   := $(SLICE_SYNTH)
SLICE_PDN_FROM  := scan
endif
SLICE_SDC   := $(DSCD_ROOT)/flow/constraints/dscd_slice.sdc
SLICE_SET   := $(DSCD_ROOT)/flow/dscd_slice/settings.tcl
SLICE_ENV   := DSCD_REVISION=$(DSCD_REVISION)
CLOCK_REPORT := $(DSCD_ROOT)/flow/clock_report.tcl

# The final stage fills the ECO stage's database; SLICE_FINAL_FROM=route
# skips the ECO
SLICE_FINAL_FROM ?= eco

# $(1) stage, $(2) script, $(3) more environment
slice_stage = $(call flow_stage,dscd_slice,$(1),$(2),$(SLICE_DIR),$(SLICE_ENV) $(3))

$(DSCD_BUILD)/dscd_slice/synth.inputs: $(SLICE_RTL) $(DSCD_ROOT)/flow/dscd_slice/config.mk FORCE
	$(call content_stamp,$(SLICE_SET),,)

$(SLICE_SYNTH): $(DSCD_BUILD)/dscd_slice/synth.inputs
	$(call flow_synth,dscd_slice,$(SLICE_RTL))

$(SLICE_DIR)/floorplan.inputs: $(SLICE_NETLIST) $(SLICE_SDC) $(FLOW_COMMON) \
                               $(DSCD_ROOT)/flow/dscd_slice/floorplan.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Floorplan,)

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.inputs
	$(call slice_stage,floorplan,flow/dscd_slice/floorplan.tcl)

ifneq ($(DSCD_REVISION),B)
$(SLICE_DIR)/scan.inputs: $(SLICE_DIR)/floorplan.odb $(FLOW_COMMON) $(DSCD_ROOT)/flow/scan.tcl FORCE
	$(call content_stamp,$(SLICE_SET),,)

$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/scan.inputs
	$(call slice_stage,scan,flow/scan.tcl)
endif

$(SLICE_DIR)/pdn.inputs: $(SLICE_DIR)/$(SLICE_PDN_FROM).odb $(FLOW_COMMON) $(DSCD_ROOT)/flow/dscd_slice/pdn.tcl FORCE
	$(call content_stamp,$(SLICE_SET),,)

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.inputs
	$(call slice_stage,pdn,flow/dscd_slice/pdn.tcl)

$(SLICE_DIR)/place.inputs: $(SLICE_DIR)/pdn.odb $(SLICE_SDC) $(FLOW_COMMON) $(DSCD_ROOT)/flow/scan_chains.tcl \
                           $(DSCD_ROOT)/flow/place.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Routing_layers Placement,timing_driven=$(FLOW_TIMING_DRIVEN) repair_timing=$(FLOW_REPAIR_TIMING))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.inputs
	$(call slice_stage,place,flow/place.tcl)

$(SLICE_DIR)/cts.inputs: $(SLICE_DIR)/place.odb $(SLICE_SDC) $(FLOW_COMMON) $(CLOCK_REPORT) \
                         $(DSCD_ROOT)/flow/cts.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Routing_layers Clock_tree,)

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.inputs
	$(call slice_stage,cts,flow/cts.tcl)

$(SLICE_DIR)/grt.inputs: $(SLICE_DIR)/cts.odb $(SLICE_SDC) $(FLOW_COMMON) $(CLOCK_REPORT) \
                         $(DSCD_ROOT)/flow/grt.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Routing_layers Clock_tree Global_route,)

$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/grt.inputs
	$(call slice_stage,grt,flow/grt.tcl)

$(SLICE_DIR)/route.inputs: $(SLICE_DIR)/grt.odb $(FLOW_COMMON) $(DSCD_ROOT)/flow/route.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Routing_layers Clock_tree Detailed_route,)

# The detailed router takes about 26 GB, in the ECO stage too, so only
# one slice's route or ECO runs at a time, and each gets most of
# the cores. Two at once ran out of memory in run w02. A stage's time
# file counts no wait.
ROUTE_LOCK    := $(DSCD_BUILD)/.detailed_route.lock
ROUTE_THREADS ?= 12
ECO_THREADS   ?= 12

$(SLICE_DIR)/route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(SLICE_DIR)/eco.odb: private FLOW_THREADS = $(ECO_THREADS)

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.inputs
	$(call slice_stage,route,flow/route.tcl,flock $(ROUTE_LOCK))

# Repair on the extracted routed database, and a route of the nets that
# the repair touched and of the route stage's markers
$(SLICE_DIR)/eco.inputs: $(SLICE_DIR)/route.odb $(SLICE_SDC) $(FLOW_COMMON) $(CLOCK_REPORT) \
                         $(DSCD_ROOT)/flow/eco.tcl $(DSCD_ROOT)/flow/eco_fence.tcl $(DSCD_ROOT)/flow/eco_swap.tcl $(DSCD_ROOT)/flow/hold_swap.tcl \
                         $(DSCD_ROOT)/flow/extract.tcl \
                         $(DSCD_ROOT)/flow/clock_slew.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Routing_layers Clock_tree Global_route Detailed_route ECO,)

# A session that leaves router markers writes eco.resume with the number
# of the marker round that follows, and the round runs in a session of
# its own (flow/eco.tcl, Marker rounds)
$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/eco.inputs
	rm -f $(SLICE_DIR)/eco.resume $(SLICE_DIR)/eco.twins $(SLICE_DIR)/eco.round*.odb $(SLICE_DIR)/eco.round*.log $(SLICE_DIR)/eco.round*.time \
	  $(SLICE_DIR)/eco.drc.round*.rpt
	$(call slice_stage,eco,flow/eco.tcl,flock $(ROUTE_LOCK))
	@while [ -e $(SLICE_DIR)/eco.resume ]; do \
	  round=$$(cat $(SLICE_DIR)/eco.resume); \
	  echo "dscd_slice eco: marker round $$round"; \
	  cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_slice DSCD_STAGE=eco DSCD_ECO_ROUND=$$round \
	    DSCD_TIMING_DRIVEN=$(FLOW_TIMING_DRIVEN) DSCD_REPAIR_TIMING=$(FLOW_REPAIR_TIMING) $(SLICE_ENV) \
	    flock $(ROUTE_LOCK) /usr/bin/time -f "dscd_slice eco round $$round %e s" -o $(SLICE_DIR)/eco.round$$round.time \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/eco.tcl \
	    > $(SLICE_DIR)/eco.round$$round.log 2>&1 \
	    || { tail -40 $(SLICE_DIR)/eco.round$$round.log; exit 1; }; \
	  cat $(SLICE_DIR)/eco.round$$round.time; \
	  [ ! -e $(SLICE_DIR)/eco.resume ] || [ "$$(cat $(SLICE_DIR)/eco.resume)" -gt "$$round" ] \
	    || { echo "eco.resume did not advance past round $$round"; exit 1; }; \
	done
	test -e $(SLICE_DIR)/eco.odb -a $(SLICE_DIR)/eco.odb -nt $(SLICE_DIR)/eco.inputs

$(SLICE_DIR)/final.inputs: $(SLICE_DIR)/$(SLICE_FINAL_FROM).odb $(FLOW_COMMON) $(DSCD_ROOT)/flow/final.tcl FORCE
	$(call content_stamp,$(SLICE_SET),Fill,from=$(SLICE_FINAL_FROM))

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/final.inputs
	$(call slice_stage,final,flow/final.tcl,DSCD_FINAL_SOURCE=$(SLICE_FINAL_FROM))

# ----------------------------------------------------------------------
# Scan-inserted netlist of revision A
# ----------------------------------------------------------------------
# Revision A's placed database less its placement buffers, and the
# start of revision B. Under revision B, A's databases have no rule here
# and are taken as built.
$(DSCD_BUILD)/dscd_slice/scan_inserted.inputs: $(DSCD_BUILD)/dscd_slice/place.odb $(DSCD_BUILD)/dscd_slice/scan.odb \
                                               $(FLOW_COMMON) $(DSCD_ROOT)/flow/scan_inserted.tcl FORCE
	$(call content_stamp,$(SLICE_SET),,)

$(SLICE_SCAN_INSERTED): $(DSCD_BUILD)/dscd_slice/scan_inserted.inputs
	$(call flow_stage,dscd_slice,scan_inserted,flow/scan_inserted.tcl,$(DSCD_BUILD)/dscd_slice,DSCD_REVISION=A)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# KLayout's technology gets the LEFs by paths relative to the DEF's
# folder, or the stream loses its vias with only a warning. Neither SRAM
# model of the kit has a GDS, so both stay empty cells (GDS_ALLOW_EMPTY).
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
SLICE_GDS_IN := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_DIR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@$(call level_lock,$(SLICE_DIR))
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_DIR)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/klayout.lyt
	@$(call level_lock,$(SLICE_DIR))
	cd $(SLICE_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dscd_slice \
	  -rd in_def=6_final.def -rd in_files="$(SLICE_GDS_IN)" -rd seal_file="" \
	  -rd out_file=6_final.partial.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -30 gds.log; exit 1; }
	! grep -qi "error\|warning.*\(via\|not found\)" $(SLICE_DIR)/gds.log || { grep -i "error\|warning" $(SLICE_DIR)/gds.log | head; exit 1; }
	mv $(SLICE_DIR)/6_final.partial.gds $@

# ----------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------
# Timing of a stage in a mode at the slow corner, or at the fast one
# (STAGE.MODE.FF.timing.txt)
.SECONDEXPANSION:
$(SLICE_DIR)/%.FF.timing.txt: FLOW_REPORT_CORNER = FF
$(SLICE_DIR)/%.timing.txt: $(DSCD_ROOT)/flow/report.tcl $(SLICE_DIR)/$$(firstword $$(subst ., ,$$*)).odb
	$(call flow_report,dscd_slice,$(firstword $(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(SLICE_DIR),$(SLICE_ENV) DSCD_CORNER=$(or $(FLOW_REPORT_CORNER),SS))

# Picture of a stage; save_image only warns when it cannot write, so the
# file is tested.
$(SLICE_DIR)/%.png: $(SLICE_DIR)/%.odb $(DSCD_ROOT)/flow/image.tcl
	@$(call level_lock,$(SLICE_DIR))
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_slice DSCD_STAGE=$* DSCD_IMAGE=$@ $(SLICE_ENV) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/image.tcl > $(SLICE_DIR)/$*.image.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/$*.image.log; exit 1; }
	test -s $@

# The final GDS: cells, fill and the SRAMs, which have no GDS of their
# own and are drawn from their LEF
PICTURE_LEFS := $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

$(SLICE_DIR)/6_final.gds.png: $(SLICE_DIR)/6_final.gds $(DSCD_ROOT)/flow/gds_image.py
	@$(call level_lock,$(SLICE_DIR))
	QT_QPA_PLATFORM=offscreen klayout -z -rd gds=$< -rd out=$@ -rd width=1600 -rd height=560 \
	  -rd lefs="$(PICTURE_LEFS)" -r $(DSCD_ROOT)/flow/gds_image.py
	test -s $@

# Congestion estimate, outside CI
$(SLICE_DIR)/place.congestion.txt: $(SLICE_DIR)/place.odb $(DSCD_ROOT)/flow/congestion.tcl
	@$(call level_lock,$(SLICE_DIR))
	cd $(DSCD_ROOT) && DSCD_LEVEL=dscd_slice DSCD_STAGE=place $(SLICE_ENV) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/congestion.tcl \
	  > $(SLICE_DIR)/place.congestion.log 2>&1 \
	  || { tail -40 $(SLICE_DIR)/place.congestion.log; exit 1; }
	cat $@

.PHONY: synth-slice floorplan-slice scan-slice pdn-slice place-slice cts-slice grt-slice route-slice eco-slice \
        final-slice image-slice image-final-slice congestion-slice scan-inserted-slice
synth-slice: $(SLICE_SYNTH)
scan-inserted-slice: $(SLICE_SCAN_INSERTED)
floorplan-slice: $(SLICE_DIR)/floorplan.odb
scan-slice: $(SLICE_DIR)/scan.odb
pdn-slice: $(SLICE_DIR)/pdn.odb
place-slice: $(SLICE_DIR)/place.odb $(SLICE_DIR)/place.func.timing.txt
cts-slice: $(SLICE_DIR)/cts.odb $(SLICE_DIR)/cts.func.timing.txt $(SLICE_DIR)/cts.flow.FF.timing.txt
grt-slice: $(SLICE_DIR)/grt.odb $(SLICE_DIR)/grt.func.timing.txt $(SLICE_DIR)/grt.flow.FF.timing.txt
route-slice: $(SLICE_DIR)/route.odb
eco-slice: $(SLICE_DIR)/eco.odb
final-slice: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.func.timing.txt \
             $(SLICE_DIR)/6_final.func.FF.timing.txt $(SLICE_DIR)/6_final.png
image-slice: $(SLICE_DIR)/place.png
image-final-slice: $(SLICE_DIR)/6_final.gds.png
congestion-slice: $(SLICE_DIR)/place.congestion.txt

# ----------------------------------------------------------------------
# Floorplan check and its bad inputs
# ----------------------------------------------------------------------
# $(1) level
# $(1) level, $(2) build folder
define flow_check
	cd $(DSCD_ROOT) && CHECK_LEVEL=$(1) CHECK_REVISION=$(DSCD_REVISION) CHECK_ODB=$(2)/place.odb \
	  CHECK_NETLIST=$(DSCD_BUILD)/$(1)/1_synth.v \
	  openroad -python -no_init -exit scripts/check_floorplan.py
endef

define flow_faults
	@$(call level_lock,$(2))
	rm -rf $(2)/faults
	cd $(DSCD_ROOT) && CHECK_REVISION=$(DSCD_REVISION) \
	  flow/tests/floorplan_faults.sh $(1) $(2)/place.odb $(DSCD_BUILD)/$(1)/1_synth.v $(2)/faults
endef

# The stages' own hard checks, each on a database or SDC broken on purpose
define flow_stage_faults
	@$(call level_lock,$(2))
	cd $(DSCD_ROOT) && DSCD_LEVEL=$(1) DSCD_STAGE=place $(SLICE_ENV) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/tests/stage_faults.tcl \
	  > $(2)/stage_faults.log 2>&1; \
	  status=$$?; grep -E "^(caught|missed)|passed," $(2)/stage_faults.log; exit $$status
endef

.PHONY: check-floorplan-slice check-floorplan-faults-slice check-stage-faults-slice
check-floorplan-slice: $(SLICE_DIR)/place.odb
	$(call flow_check,dscd_slice,$(SLICE_DIR))

check-floorplan-faults-slice: $(SLICE_DIR)/place.odb
	$(call flow_faults,dscd_slice,$(SLICE_DIR))

check-stage-faults-slice: $(SLICE_DIR)/place.odb
	$(call flow_stage_faults,dscd_slice,$(SLICE_DIR))

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------
# CI places by wire length and without setup repair: a timing-driven
# placement of the slice takes about 20 minutes more, and none of the CI
# checks depends on it.
.PHONY: ci-flow ci-early
ci-flow: FLOW_TIMING_DRIVEN = 0
ci-flow: FLOW_REPAIR_TIMING = 0
ci-flow: place-slice check-floorplan-slice check-floorplan-faults-slice check-stage-faults-slice
	@cat $(SLICE_DIR)/synth.time $(SLICE_DIR)/floorplan.time $(SLICE_DIR)/scan.time \
	  $(SLICE_DIR)/pdn.time $(SLICE_DIR)/place.time 2>/dev/null || true

ci-early: $(SLICE_DIR)/place.odb
	cd $(DSCD_ROOT) && $(or $(SIGNOFF),signoff) run signoff/dscd_slice.toml -j $(FLOW_THREADS) --early $(SLICE_DIR)/place.odb \
	  --out build/signoff/early_slice

.DEFAULT_GOAL := $(DSCD_FLOW_GOAL)
