# ----------------------------------------------------------------------
# checks_sim.mk
# Scan flush, four-state reset and flat timing checks
# ----------------------------------------------------------------------
# Included after flow.mk and top.mk, whose paths it uses. Every check
# reads the databases of CHECKS_STAGE as they stand: databases and
# netlists are named through their parent folder, so that no flow rule
# rebuilds them from here.

# REVISION (checks_phys.mk) picks revision A's levels or B's (LEVEL_b)
checks_level       = $(1)$(if $(filter B,$(REVISION)),_b)
CHECKS_DIR        ?= $(DSCD_BUILD)/$(call checks_level,checks)
CHECKS_STAGE      ?= 6_final
CHECKS_THREADS    ?= 3
FLAT_SPEF         ?= final
FLAT_IDEAL_CLOCKS ?= 0

STAGE_DIR   := $(CHECKS_DIR)/$(CHECKS_STAGE)
FAULT_DIR   := $(STAGE_DIR)/faults
CELL_MODELS := $(CHECKS_DIR)/cells.v
# The clock gates in every flavor that the ECO's swaps can leave
SIM_MODELS  := $(addprefix $(DSCD_ROOT)/sim/,$(foreach vt,L R SL,ICGx2_ASAP7_75t_$(vt).v ICGx4_ASAP7_75t_$(vt).v) \
                 fakeram_256x64.v fakeregfile_128x64.v)
CHECK_LIBS  := $(foreach vt,L R SL,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                 AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                 SEQ_$(vt)VT_SS_nldm_220123.lib))
SRAM_LIBS   := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib)

checks_db    = $(DSCD_BUILD)/$(call checks_level,$(1))/../$(call checks_level,$(1))/$(CHECKS_STAGE).odb
checks_synth = $(DSCD_BUILD)/$(1)/../$(1)/1_synth.v

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Cell models from the kit's Liberty. Yosys leaves out the clock gate,
# whose function is a state table, and sim/ supplies it.
$(CELL_MODELS): $(CHECK_LIBS)
	mkdir -p $(CHECKS_DIR)
	yosys -q -l $(CHECKS_DIR)/cells.log -p "$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.partial"
	mv $@.partial $@

# $(1) level, $(2) outputs and views for write_netlist.tcl
define checks_netlist
	mkdir -p $(STAGE_DIR)
	cd $(DSCD_ROOT) && FLOW_HOME=$(FLOW_HOME) NETLIST_ODB=$(call checks_db,$(1)) $(2) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
endef

$(STAGE_DIR)/dscd_slice.v: $(call checks_db,dscd_slice) $(DSCD_ROOT)/scripts/write_netlist.tcl
	$(call checks_netlist,dscd_slice,NETLIST_OUT=$@)

$(STAGE_DIR)/dscd_top.v: $(call checks_db,dscd_top) $(DSCD_ROOT)/scripts/write_netlist.tcl
	$(call checks_netlist,dscd_top,NETLIST_OUT=$@)

# Parasitics estimated from placement, for runs before the routed SPEF
$(STAGE_DIR)/dscd_slice.estimate.spef: $(call checks_db,dscd_slice) $(DSCD_ROOT)/scripts/write_netlist.tcl
	$(call checks_netlist,dscd_slice,NETLIST_SPEF=$@ NETLIST_LIBS="$(CHECK_LIBS) $(SRAM_LIBS)")

$(STAGE_DIR)/dscd_top.estimate.spef: $(call checks_db,dscd_top) $(DSCD_ROOT)/scripts/write_netlist.tcl
	$(call checks_netlist,dscd_top,NETLIST_SPEF=$@ NETLIST_LIBS="$(CHECK_LIBS) $(SRAM_LIBS) $(DSCD_BUILD)/$(call checks_level,dscd_slice)/views/dscd_slice_slow.lib")

NETLISTS := $(STAGE_DIR)/dscd_slice.v $(STAGE_DIR)/dscd_top.v

# ----------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------
SCAN_FLUSH = cd $(DSCD_ROOT) && python3 scripts/scan_flush.py --threads $(CHECKS_THREADS) \
  $(addprefix --liberty ,$(CHECK_LIBS)) $(addprefix --models ,$(SIM_MODELS)) \
  --cell-models $(CELL_MODELS) --bench tests/scan/scan_flush_tb.sv --config tests/scan/flush.vlt

.PHONY: check-scan check-scan-slice check-scan-top check-scan-faults
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(NETLISTS) $(CELL_MODELS)
	$(SCAN_FLUSH) --top dscd_slice --netlist $(STAGE_DIR)/dscd_slice.v --out $(STAGE_DIR)/scan_slice \
	  | tee $(STAGE_DIR)/scan_slice.log; exit $${PIPESTATUS[0]}

# The reset synchronizers' stages are the only flops without scan
RESET_SYNCS := u_core_rst_sync u_fifo_rst_sync_core u_fifo_rst_sync_link

check-scan-top: $(NETLISTS) $(CELL_MODELS)
	$(SCAN_FLUSH) --top dscd_top --netlist $(STAGE_DIR)/dscd_top.v --netlist $(STAGE_DIR)/dscd_slice.v \
	  $(foreach sync,$(RESET_SYNCS),--unscanned '$(sync)/*') --out $(STAGE_DIR)/scan_top \
	  | tee $(STAGE_DIR)/scan_top.log; exit $${PIPESTATUS[0]}

# A negative run passes when the check fails with the expected message.
# $(1) name, $(2) expected text, $(3) command, $(4) list of outcomes
define expect_failure
	@if $(3) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "missed $(1): the check passed"; \
	elif grep -q -- "$(2)" $(FAULT_DIR)/$(1).log; then \
	  echo "caught $(1): $$(grep -m1 -- "$(2)" $(FAULT_DIR)/$(1).log)"; \
	else \
	  echo "missed $(1): failed without '$(2)'"; tail -5 $(FAULT_DIR)/$(1).log; \
	fi | tee -a $(FAULT_DIR)/$(4).txt
endef

# Each fault is made in a copy of the slice netlist. The open SI, the
# bypassed flop and the exchanged outputs stop the run before the flush;
# the flop with SE held low is found by the flush alone.
check-scan-faults: $(NETLISTS) $(CELL_MODELS)
	mkdir -p $(FAULT_DIR)
	rm -f $(FAULT_DIR)/scan.txt
	for fault in si_open skip_flop swap_out se_low; do \
	  python3 $(DSCD_ROOT)/scripts/scan_faults.py $(STAGE_DIR)/dscd_slice.v $$fault $(FAULT_DIR)/slice_$$fault.v || exit 1; \
	done
	$(call expect_failure,scan_si_open,has its input unconnected,$(SCAN_FLUSH) --top dscd_slice \
	  --netlist $(FAULT_DIR)/slice_si_open.v --out $(FAULT_DIR)/scan_si_open,scan)
	$(call expect_failure,scan_skip_flop,scan flops on no chain,$(SCAN_FLUSH) --top dscd_slice \
	  --netlist $(FAULT_DIR)/slice_skip_flop.v --out $(FAULT_DIR)/scan_skip_flop,scan)
	$(call expect_failure,scan_swap_out,reaches port scan_in,$(SCAN_FLUSH) --top dscd_slice \
	  --netlist $(FAULT_DIR)/slice_swap_out.v --out $(FAULT_DIR)/scan_swap_out,scan)
	$(call expect_failure,scan_se_low,wrong bits,$(SCAN_FLUSH) --top dscd_slice \
	  --netlist $(FAULT_DIR)/slice_se_low.v --out $(FAULT_DIR)/scan_se_low,scan)
	$(call expect_failure,scan_no_slice,neither Liberty nor model,$(SCAN_FLUSH) --top dscd_top \
	  --netlist $(STAGE_DIR)/dscd_top.v --out $(FAULT_DIR)/scan_no_slice,scan)
	test "$$(grep -c '^caught' $(FAULT_DIR)/scan.txt)" -eq 5

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------
# Icarus 13 stops on the slice RTL as written (an enum assigned from a
# conditional in dscd_slice_ctrl, loop variables as constant indices in
# dscd_rate_control, an internal assertion on a table lookup in
# dscd_vld), so the slice enters as Yosys reads it, before mapping. The
# top's own RTL is read as written.
XPROP_DIR   := $(CHECKS_DIR)/xprop
SLICE_FILES  = $(call flow_sources,dscd_slice)
SHARED_FILES = $(addprefix $(DSCD_ROOT)/rtl/,dscd_pkg.sv dscd_clock_gate.sv)
TOP_FILES    = $(filter-out $(filter-out $(SHARED_FILES),$(SLICE_FILES)),$(call flow_sources,dscd_top))
SYNTH_FILES := $(call checks_synth,dscd_top) $(call checks_synth,dscd_slice)

$(XPROP_DIR)/dscd_slice_rtl.v: $(SLICE_FILES) $(SIM_MODELS)
	mkdir -p $(XPROP_DIR)
	cd $(DSCD_ROOT) && yosys -q -l $(XPROP_DIR)/dscd_slice_rtl.log -p "read_verilog -lib $(SIM_MODELS); \
	  read_slang $(SLICE_FILES) --top dscd_slice; hierarchy -top dscd_slice; proc; opt_clean; \
	  write_verilog -noattr $@.partial"
	mv $@.partial $@

XPROP = cd $(DSCD_ROOT) && python3 scripts/xprop.py --bench tests/xprop/dscd_xprop_tb.sv
XPROP_RTL   = $(addprefix --source ,$(TOP_FILES) $(XPROP_DIR)/dscd_slice_rtl.v $(SIM_MODELS))
XPROP_SYNTH = $(addprefix --source ,$(SYNTH_FILES) $(CELL_MODELS) $(SIM_MODELS))
XPROP_FINAL = $(addprefix --source ,$(STAGE_DIR)/dscd_top.v $(STAGE_DIR)/dscd_slice.v $(CELL_MODELS) $(SIM_MODELS))

.PHONY: check-xprop check-xprop-final check-xprop-faults
# RTL and synthesized netlist, each in both modes, every run reported
check-xprop: $(XPROP_DIR)/dscd_slice_rtl.v $(SYNTH_FILES) $(CELL_MODELS)
	status=0; \
	for mode in func test; do \
	  $(XPROP) $(XPROP_RTL) --mode $$mode --check-scan --out $(XPROP_DIR)/rtl || status=1; \
	  $(XPROP) $(XPROP_SYNTH) --mode $$mode --check-scan --out $(XPROP_DIR)/synth || status=1; \
	done; \
	exit $$status

# The stitched netlist: scan_out shows the chains' last flops, which no
# reset reaches, so it is not judged here
check-xprop-final: $(NETLISTS) $(CELL_MODELS)
	$(XPROP) $(XPROP_FINAL) --mode func --out $(STAGE_DIR)/xprop

# A slice whose port register never loads px_sof, so that pxN_sof is
# unknown while pxN_valid is high
SOF_FAULT_OUT := $(FAULT_DIR)/dscd_out_sof.sv

$(FAULT_DIR)/dscd_slice_sof.v: $(SLICE_FILES) $(SIM_MODELS)
	mkdir -p $(FAULT_DIR)
	sed 's/{head_last, px_eol, px_sof, px_data} <= head_next;/{head_last, px_eol, px_data} <= {head_next[92:91], head_next[89:0]};/' \
	  $(DSCD_ROOT)/rtl/dscd_out.sv > $(SOF_FAULT_OUT)
	! cmp -s $(DSCD_ROOT)/rtl/dscd_out.sv $(SOF_FAULT_OUT)
	cd $(DSCD_ROOT) && yosys -q -l $@.log -p "read_verilog -lib $(SIM_MODELS); \
	  read_slang $(filter-out %/dscd_out.sv,$(SLICE_FILES)) $(SOF_FAULT_OUT) --top dscd_slice; hierarchy -top dscd_slice; \
	  proc; opt_clean; write_verilog -noattr $@.partial"
	mv $@.partial $@

# The first two faults make in_ready unknown. The pins are held low for
# 8 link_clk cycles here, where the clean run leaves in_ready known, so
# that the fault and not the short reset is what the run finds.
check-xprop-faults: $(XPROP_DIR)/dscd_slice_rtl.v $(FAULT_DIR)/dscd_slice_sof.v $(SYNTH_FILES) $(CELL_MODELS)
	mkdir -p $(FAULT_DIR)
	rm -f $(FAULT_DIR)/xprop.txt
	$(call expect_failure,xprop_no_reset,XPROP UNKNOWN in_ready,$(XPROP) $(XPROP_RTL) --fault no_reset --reset-cycles 8 \
	  --out $(FAULT_DIR)/xprop_rtl,xprop)
	$(call expect_failure,xprop_x_pulse,XPROP UNKNOWN in_ready,$(XPROP) $(XPROP_RTL) --fault x_pulse --reset-cycles 8 \
	  --out $(FAULT_DIR)/xprop_rtl,xprop)
	$(call expect_failure,xprop_no_slice,Unknown module type: dscd_slice,$(XPROP) \
	  --source $(call checks_synth,dscd_top) --source $(CELL_MODELS) --out $(FAULT_DIR)/xprop_no_slice,xprop)
	$(call expect_failure,xprop_sof_unloaded,XPROP UNKNOWN px0_sof,$(XPROP) \
	  $(addprefix --source ,$(TOP_FILES) $(FAULT_DIR)/dscd_slice_sof.v $(SIM_MODELS)) --out $(FAULT_DIR)/xprop_sof,xprop)
	test "$$(grep -c '^caught' $(FAULT_DIR)/xprop.txt)" -eq 4

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------
# One sta session for each corner and mode. FLAT_SPEF names the
# parasitics: final takes each level's extraction from its final stage
# (one set of rules, so one SPEF for every corner), signoff takes each
# corner's from the levels' sign-off runs, and estimate takes them from
# the stage's placement.
FLAT_DIR  := $(STAGE_DIR)/flat
FLAT_RUNS := slow-func slow-shift fast-func fast-shift

ifeq ($(FLAT_SPEF),estimate)
flat_spef = $(STAGE_DIR)/$(1).estimate.spef
FLAT_ESTIMATES := $(STAGE_DIR)/dscd_slice.estimate.spef $(STAGE_DIR)/dscd_top.estimate.spef
else ifeq ($(FLAT_SPEF),signoff)
flat_spef = $(DSCD_BUILD)/signoff/$(call checks_level,$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
else ifeq ($(FLAT_SPEF),final)
flat_spef = $(DSCD_BUILD)/$(call checks_level,$(1))/$(CHECKS_STAGE).spef
else
$(error FLAT_SPEF is final, signoff or estimate, not $(FLAT_SPEF))
endif

# $(1) corner, $(2) mode, $(3) report prefix, $(4) top SPEF, $(5) slice SPEF, $(6) slice netlist
define flat_session
	cd $(DSCD_ROOT) && FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) \
	  FLAT_TOP_NETLIST=$(STAGE_DIR)/dscd_top.v FLAT_SLICE_NETLIST=$(6) \
	  FLAT_TOP_SPEF=$(4) FLAT_SLICE_SPEF=$(5) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	  /usr/bin/time -f "flat $(1) $(2) %e s" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl
endef

flat_corner = $(word 1,$(subst -, ,$*))
flat_mode   = $(word 2,$(subst -, ,$*))

.PHONY: flat-timing flat-timing-faults $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(NETLISTS) $(FLAT_ESTIMATES)
	mkdir -p $(FLAT_DIR)
	$(call flat_session,$(flat_corner),$(flat_mode),$(FLAT_DIR)/$*,$(call flat_spef,dscd_top,$(flat_corner)),$(call flat_spef,dscd_slice,$(flat_corner)),$(STAGE_DIR)/dscd_slice.v) \
	  > $(FLAT_DIR)/$*.log 2>&1 || { grep -v "^Warning" $(FLAT_DIR)/$*.log | tail -20; exit 1; }
	grep -q "^FLAT TIMING DONE" $(FLAT_DIR)/$*.log
	cat $(FLAT_DIR)/$*.timing.txt

# A missing SPEF, a slice SPEF that ends after its first 1,000 nets and a
# slice netlist left unread each stop a session at the slow corner in
# func mode
FLAT_TOP_SLOW   = $(call flat_spef,dscd_top,slow)
FLAT_SLICE_SLOW = $(call flat_spef,dscd_slice,slow)

flat-timing-faults: $(NETLISTS) $(FLAT_ESTIMATES)
	mkdir -p $(FAULT_DIR)
	rm -f $(FAULT_DIR)/flat.txt
	awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' $(FLAT_SLICE_SLOW) > $(FAULT_DIR)/slice_part.spef
	$(call expect_failure,flat_no_spef,missing input,$(call flat_session,slow,func,$(FAULT_DIR)/flat_no_spef,$(FAULT_DIR)/none.spef,$(FLAT_SLICE_SLOW),$(STAGE_DIR)/dscd_slice.v),flat)
	$(call expect_failure,flat_part_spef,without full parasitics,$(call flat_session,slow,func,$(FAULT_DIR)/flat_part_spef,$(FLAT_TOP_SLOW),$(FAULT_DIR)/slice_part.spef,$(STAGE_DIR)/dscd_slice.v),flat)
	$(call expect_failure,flat_no_slice,without a timing view,$(call flat_session,slow,func,$(FAULT_DIR)/flat_no_slice,$(FLAT_TOP_SLOW),$(FLAT_SLICE_SLOW),$(STAGE_DIR)/dscd_top.v),flat)
	test "$$(grep -c '^caught' $(FAULT_DIR)/flat.txt)" -eq 3
