# ----------------------------------------------------------------------
# checks_phys.mk
# Physical checks of the block outside sign-off
# ----------------------------------------------------------------------
# Included after flow.mk, whose DSCD_ROOT, DSCD_BUILD and FLOW_HOME it
# uses. Each level's databases are read from PHYS_INPUT/LEVEL (LEVEL_b
# for revision B). PHYS_STAGE names the database of the VT, pin and
# clock checks, the routed 6_final until the back end says otherwise.

PHYS_INPUT      ?= $(DSCD_BUILD)
PHYS_BUILD      ?= $(DSCD_BUILD)/checks_phys
PHYS_STAGE      ?= 6_final
PHYS_THREADS    ?= 2
REVISION        ?= A
CLOCK_PARASITICS ?= extract

phys_dir         = $(PHYS_INPUT)/$(1)$(if $(filter B,$(2)),_b)
PHYS_TOP        := $(call phys_dir,dscd_top,$(REVISION))
PHYS_SLICE      := $(call phys_dir,dscd_slice,$(REVISION))
TOP_HANDOFF_LEF ?= $(PHYS_TOP)/views/dscd_top.lef
PHYS_TECH_LEF   := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PHYS_FAULTS     := $(PHYS_BUILD)/faults

PHYS_PYTHON     := cd $(DSCD_ROOT) && openroad -python -no_init -exit
PHYS_FAULT      := $(DSCD_ROOT)/scripts/fault_run.sh

.PHONY: check-utilization check-vt check-m7 check-pins check-pin-revisions clock-report \
        check-utilization-faults check-vt-faults check-m7-faults check-pins-faults check-pin-revisions-faults \
        clock-report-faults check-phys check-phys-faults

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# Starting utilization: the scan-inserted netlists, the top's cells
# where placement put them. Revision B's slice starts from A's scan
# netlist, which its floorplan database holds, and has no scan stage.
SLICE_SCAN_ODB := $(PHYS_SLICE)/$(if $(filter B,$(REVISION)),floorplan,scan).odb
check-utilization:
	$(PHYS_PYTHON) scripts/check_utilization.py --revision $(REVISION) \
	  --top-scan $(PHYS_TOP)/scan.odb --top-placed $(PHYS_TOP)/place.odb --slice-scan $(SLICE_SCAN_ODB)

check-vt:
	$(PHYS_PYTHON) scripts/check_vt.py --top $(PHYS_TOP)/$(PHYS_STAGE).odb --slice $(PHYS_SLICE)/$(PHYS_STAGE).odb

check-m7:
	cd $(DSCD_ROOT) && python3 scripts/check_m7.py $(TOP_HANDOFF_LEF) --tech-lef $(PHYS_TECH_LEF)

# $(1) level, $(2) revision
define phys_pin_list
	$(PHYS_PYTHON) scripts/pin_list.py $(call phys_dir,$(1),$(2))/$(PHYS_STAGE).odb $(PHYS_BUILD)/pins/$(1).$(2).txt
endef

check-pins:
	$(call phys_pin_list,dscd_top,$(REVISION))
	$(call phys_pin_list,dscd_slice,$(REVISION))
	cd $(DSCD_ROOT) && python3 scripts/check_pins.py edges --revision $(REVISION) \
	  $(PHYS_BUILD)/pins/dscd_top.$(REVISION).txt $(PHYS_BUILD)/pins/dscd_slice.$(REVISION).txt

# The two revisions' hand-off abstracts, every pin listed in the report
HANDOFF_LEF_A ?= $(call phys_dir,dscd_top,A)/views/dscd_top.lef
HANDOFF_LEF_B ?= $(call phys_dir,dscd_top,B)/views/dscd_top.lef

check-pin-revisions:
	mkdir -p $(PHYS_BUILD)/pins
	cd $(DSCD_ROOT) && python3 scripts/check_pins.py compare $(HANDOFF_LEF_A) $(HANDOFF_LEF_B) \
	  > $(PHYS_BUILD)/pins/revisions.txt; status=$$?; tail -4 $(PHYS_BUILD)/pins/revisions.txt; exit $$status

# Each level and corner in a session of its own, with its own Liberty
# $(1) level, $(2) corner
define phys_clock_report
	cd $(DSCD_ROOT) && DSCD_LEVEL=$(1) DSCD_STAGE=$(PHYS_STAGE) DSCD_MODE=func DSCD_REVISION=$(REVISION) \
	  CLOCK_ODB=$(call phys_dir,$(1),$(REVISION))/$(PHYS_STAGE).odb CLOCK_CORNER=$(2) \
	  CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SLICE_LIB=$(PHYS_SLICE)/views/dscd_slice_$(2).lib \
	  CLOCK_REPORT=$(PHYS_BUILD)/clock/$(1).$(2).txt \
	  openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit scripts/clock_report.tcl \
	  > $(PHYS_BUILD)/clock/$(1).$(2).log 2>&1 \
	  || { tail -20 $(PHYS_BUILD)/clock/$(1).$(2).log; exit 1; }
	sed '/^$$/q' $(PHYS_BUILD)/clock/$(1).$(2).txt
endef

clock-report:
	mkdir -p $(PHYS_BUILD)/clock
	$(call phys_clock_report,dscd_slice,slow)
	$(call phys_clock_report,dscd_slice,fast)
	$(call phys_clock_report,dscd_top,slow)
	$(call phys_clock_report,dscd_top,fast)

check-phys: check-utilization check-vt check-m7 check-pins clock-report

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each check fails on a planted fault and on a missing input. The bad
# inputs are made from the placed databases, which exist before the
# final ones. A control run shows where a good input passes.
FAULT_TOP   := $(PHYS_TOP)/place.odb
FAULT_SLICE := $(PHYS_SLICE)/place.odb
FAULT_LIST  := cd $(DSCD_ROOT) && openroad -python -no_init -exit scripts/pin_list.py

check-utilization-faults:
	mkdir -p $(PHYS_FAULTS)
	$(PHYS_PYTHON) scripts/phys_faults.py overfill $(FAULT_TOP) $(PHYS_FAULTS)/top_overfill.odb
	cd $(DSCD_ROOT) && status=0; \
	$(PHYS_FAULT) utilization-overfill $(PHYS_FAULTS)/utilization-overfill.log "top at .* above" \
	  openroad -python -no_init -exit scripts/check_utilization.py --top-scan $(PHYS_TOP)/scan.odb \
	  --top-placed $(PHYS_FAULTS)/top_overfill.odb --slice-scan $(PHYS_SLICE)/scan.odb || status=1; \
	$(PHYS_FAULT) utilization-missing $(PHYS_FAULTS)/utilization-missing.log "FAIL utilization: no database" \
	  openroad -python -no_init -exit scripts/check_utilization.py --top-scan $(PHYS_TOP)/scan.odb \
	  --top-placed $(PHYS_TOP)/place.odb --slice-scan $(PHYS_FAULTS)/no_such.odb || status=1; \
	exit $$status

check-vt-faults:
	mkdir -p $(PHYS_FAULTS)
	$(PHYS_PYTHON) scripts/phys_faults.py slvt $(FAULT_SLICE) $(PHYS_FAULTS)/slice_slvt.odb
	cd $(DSCD_ROOT) && status=0; \
	$(PHYS_FAULT) vt-control $(PHYS_FAULTS)/vt-control.log PASS \
	  openroad -python -no_init -exit scripts/check_vt.py --top $(FAULT_TOP) --slice $(FAULT_SLICE) || status=1; \
	$(PHYS_FAULT) vt-slvt $(PHYS_FAULTS)/vt-slvt.log "SLVT share .* is over" \
	  openroad -python -no_init -exit scripts/check_vt.py --top $(FAULT_TOP) --slice $(PHYS_FAULTS)/slice_slvt.odb || status=1; \
	$(PHYS_FAULT) vt-missing $(PHYS_FAULTS)/vt-missing.log "FAIL vt: no database" \
	  openroad -python -no_init -exit scripts/check_vt.py --top $(FAULT_TOP) --slice $(PHYS_FAULTS)/no_such.odb || status=1; \
	exit $$status

# The kit's abstract writer as it stands, plain and with whole layers
# obstructed, then an abstract obstructed only over the M7 supply shapes
check-m7-faults:
	mkdir -p $(PHYS_FAULTS)
	printf 'read_db %s\nwrite_abstract_lef %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' \
	  $(FAULT_TOP) $(PHYS_FAULTS)/top_stock.lef $(PHYS_FAULTS)/top_bloated.lef > $(PHYS_FAULTS)/abstracts.tcl
	openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit $(PHYS_FAULTS)/abstracts.tcl > $(PHYS_FAULTS)/abstracts.log 2>&1 \
	  || { tail -20 $(PHYS_FAULTS)/abstracts.log; exit 1; }
	cd $(DSCD_ROOT) && python3 scripts/phys_faults.py lef-strap $(PHYS_FAULTS)/top_stock.lef $(PHYS_FAULTS)/top_strap.lef
	cd $(DSCD_ROOT) && python3 scripts/phys_faults.py lef-stripe $(PHYS_FAULTS)/top_strap.lef $(PHYS_FAULTS)/top_stripe.lef
	cd $(DSCD_ROOT) && status=0; \
	for case in strap:PASS "stock:stripe 0 .* taken" "bloated:stripe 0 .* taken" "stripe:stripe 10 .* taken"; do \
	  $(PHYS_FAULT) m7-$${case%%:*} $(PHYS_FAULTS)/m7-$${case%%:*}.log "$${case#*:}" \
	    python3 scripts/check_m7.py $(PHYS_FAULTS)/top_$${case%%:*}.lef --tech-lef $(PHYS_TECH_LEF) || status=1; \
	done; \
	$(PHYS_FAULT) m7-missing $(PHYS_FAULTS)/m7-missing.log "FAIL m7: no file" \
	  python3 scripts/check_m7.py $(PHYS_FAULTS)/no_such.lef --tech-lef $(PHYS_TECH_LEF) || status=1; \
	exit $$status

# Revision B is made from A as the plan has it, then broken
check-pins-faults:
	mkdir -p $(PHYS_FAULTS)
	$(FAULT_LIST) $(FAULT_TOP) $(PHYS_FAULTS)/top.txt
	$(FAULT_LIST) $(FAULT_SLICE) $(PHYS_FAULTS)/slice.txt
	cd $(DSCD_ROOT) && for kind in pin-edge pin-ceded revision-b revision-b-moved revision-b-order; do \
	  python3 scripts/phys_faults.py $$kind $(PHYS_FAULTS)/top.txt $(PHYS_FAULTS)/top.$$kind.txt || exit 1; \
	done
	cd $(DSCD_ROOT) && python3 scripts/phys_faults.py pin-edge $(PHYS_FAULTS)/slice.txt $(PHYS_FAULTS)/slice.pin-edge.txt
	cd $(DSCD_ROOT) && status=0; \
	$(PHYS_FAULT) pins-edge-top $(PHYS_FAULTS)/pins-edge-top.log "in_valid is on the north edge" \
	  python3 scripts/check_pins.py edges $(PHYS_FAULTS)/top.pin-edge.txt || status=1; \
	$(PHYS_FAULT) pins-edge-slice $(PHYS_FAULTS)/pins-edge-slice.log "px_valid is on the west edge" \
	  python3 scripts/check_pins.py edges $(PHYS_FAULTS)/slice.pin-edge.txt || status=1; \
	$(PHYS_FAULT) pins-ceded $(PHYS_FAULTS)/pins-ceded.log "px1_valid reaches .* north 5%" \
	  python3 scripts/check_pins.py edges $(PHYS_FAULTS)/top.pin-ceded.txt || status=1; \
	$(PHYS_FAULT) pins-revision-control $(PHYS_FAULTS)/pins-revision-control.log PASS \
	  python3 scripts/check_pins.py compare $(PHYS_FAULTS)/top.txt $(PHYS_FAULTS)/top.revision-b.txt || status=1; \
	$(PHYS_FAULT) pins-revision-moved $(PHYS_FAULTS)/pins-revision-moved.log "in_sof moved" \
	  python3 scripts/check_pins.py compare $(PHYS_FAULTS)/top.txt $(PHYS_FAULTS)/top.revision-b-moved.txt || status=1; \
	$(PHYS_FAULT) pins-revision-order $(PHYS_FAULTS)/pins-revision-order.log "north pins changed their order" \
	  python3 scripts/check_pins.py compare $(PHYS_FAULTS)/top.txt $(PHYS_FAULTS)/top.revision-b-order.txt || status=1; \
	$(PHYS_FAULT) pins-missing $(PHYS_FAULTS)/pins-missing.log "FAIL pins: no pin list" \
	  python3 scripts/check_pins.py edges $(PHYS_FAULTS)/no_such.txt || status=1; \
	exit $$status

# Revision B's abstract with one west pin one M4 track off, and with
# two north pins swapped
check-pin-revisions-faults:
	mkdir -p $(PHYS_FAULTS)
	cd $(DSCD_ROOT) && python3 scripts/phys_faults.py lef-west-track $(HANDOFF_LEF_B) $(PHYS_FAULTS)/top_b.west-track.lef
	cd $(DSCD_ROOT) && python3 scripts/phys_faults.py lef-north-swap $(HANDOFF_LEF_B) $(PHYS_FAULTS)/top_b.north-swap.lef
	cd $(DSCD_ROOT) && status=0; \
	$(PHYS_FAULT) pin-revisions-control $(PHYS_FAULTS)/pin-revisions-control.log PASS \
	  python3 scripts/check_pins.py compare $(HANDOFF_LEF_A) $(HANDOFF_LEF_B) || status=1; \
	$(PHYS_FAULT) pin-revisions-west-track $(PHYS_FAULTS)/pin-revisions-west-track.log "in_sof moved" \
	  python3 scripts/check_pins.py compare $(HANDOFF_LEF_A) $(PHYS_FAULTS)/top_b.west-track.lef || status=1; \
	$(PHYS_FAULT) pin-revisions-north-swap $(PHYS_FAULTS)/pin-revisions-north-swap.log "north pins changed their order" \
	  python3 scripts/check_pins.py compare $(HANDOFF_LEF_A) $(PHYS_FAULTS)/top_b.north-swap.lef || status=1; \
	$(PHYS_FAULT) pin-revisions-missing $(PHYS_FAULTS)/pin-revisions-missing.log "FAIL pins: no pin list" \
	  python3 scripts/check_pins.py compare $(HANDOFF_LEF_A) $(PHYS_FAULTS)/no_such.lef || status=1; \
	exit $$status

# A missing database, and a placed one offered as routed
clock-report-faults:
	mkdir -p $(PHYS_FAULTS)
	cd $(DSCD_ROOT) && status=0; \
	$(PHYS_FAULT) clock-missing $(PHYS_FAULTS)/clock-missing.log "no file .*no_such.odb" \
	  env DSCD_LEVEL=dscd_top DSCD_STAGE=place DSCD_MODE=func CLOCK_ODB=$(PHYS_FAULTS)/no_such.odb \
	  CLOCK_CORNER=slow CLOCK_PARASITICS=extract CLOCK_SLICE_LIB=$(PHYS_SLICE)/views/dscd_slice_slow.lib \
	  CLOCK_REPORT=$(PHYS_FAULTS)/clock-missing.txt \
	  openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit scripts/clock_report.tcl || status=1; \
	$(PHYS_FAULT) clock-unrouted $(PHYS_FAULTS)/clock-unrouted.log "is not routed" \
	  env DSCD_LEVEL=dscd_top DSCD_STAGE=place DSCD_MODE=func CLOCK_ODB=$(FAULT_TOP) \
	  CLOCK_CORNER=slow CLOCK_PARASITICS=extract CLOCK_SLICE_LIB=$(PHYS_SLICE)/views/dscd_slice_slow.lib \
	  CLOCK_REPORT=$(PHYS_FAULTS)/clock-unrouted.txt \
	  openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit scripts/clock_report.tcl || status=1; \
	exit $$status

check-phys-faults: check-utilization-faults check-vt-faults check-m7-faults check-pins-faults check-pin-revisions-faults \
                   clock-report-faults
