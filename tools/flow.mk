# ============================================================================
# flow.mk  Tool rules for synthesis, equivalence and simulation
# ============================================================================

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
POPPY     ?= poppy
VERILATOR ?= verilator
TCLSH     ?= tclsh

# ============================================================================
# Synthesis of one level
# ============================================================================

# A level is built by tools/synth.tcl from these variables of the Makefile:
#   LEVEL_SDC       constraints of the functional mode, in ps
#   LEVEL_RESETS    reset inputs of the level, separated by commas
#   LEVEL_BLACKBOX  modules kept as boxes, separated by commas
#   LEVEL_BOX_LIBS  Liberty views of those boxes, separated by commas
#   LEVEL_EFFORT    effort, in place of SYNTH_EFFORT
# where LEVEL is the module name. Results go to build/LEVEL/synth/.

SYNTH_SLVT       ?= allow
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?=

# Constraints may source the sign-off command's helpers from here.
SDC_READ_DIR ?= /opt/signoff

# Source lists name files relative to the checkout, which every tool runs
# from, so a build folder carried into another checkout reads its files.
define synth_rules
$(1)_EFFORT ?= $(SYNTH_EFFORT)

$(BUILD)/$(1)/synth/$(1).v: $$(call stamps,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $(KIT_DIR)/kit.tcl)
	@mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_RTL) > $$(@D)/rtl.list
	$(GATESYN) tools/synth.tcl top=$(1) rtl=$$(@D)/rtl.list out=$$(@D) kit=$(KIT_DIR) \
	    sdc=$$($(1)_SDC) sdc_dir=$(SDC_READ_DIR) resets=$$($(1)_RESETS) \
	    blackbox=$$($(1)_BLACKBOX) box_libs=$$($(1)_BOX_LIBS) \
	    slvt=$(SYNTH_SLVT) leak_price=$(SYNTH_LEAK_PRICE) effort=$$($(1)_EFFORT) threads=$(THREADS) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
	@cat $$(@D)/vt.txt
endef

# ============================================================================
# Equivalence of a netlist against the RTL
# ============================================================================

# The checker runs in the real folder build/LEVEL/eq, with its inputs in
# in/ below it. LEVEL_CLOCKS lists the clock inputs. LEVEL_EQ_NETLIST picks
# another netlist, such as one with scan chains, in place of synthesis.
# Scan outputs are taken off both sides and scan_en is held at 0.

EQ_BUDGET ?= 1800

define eq_rules
$(1)_EQ_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/eq/eq.pass: $$($(1)_EQ_NETLIST) $$(call stamps,tools/eq_job.tcl) | $(BUILD)/$(1)/synth/$(1).v
	@rm -f $$@
	$(TCLSH) tools/eq_job.tcl top=$(1) rtl=$(BUILD)/$(1)/synth/rtl.list \
	    netlist=$$($(1)_EQ_NETLIST) dir=$(BUILD)/$(1)/eq stages=$(BUILD)/$(1)/synth/stages \
	    kit=$(KIT_DIR) clocks=$$($(1)_CLOCKS) blackbox=$$($(1)_BLACKBOX) \
	    constants=scan_en:0 remove=scan_out budget=$(EQ_BUDGET) threads=$(THREADS) \
	    > $(BUILD)/$(1)/eq.log 2>&1 || { tail -20 $(BUILD)/$(1)/eq.log; exit 1; }
	cd $$$$(readlink -f $(BUILD)/$(1)/eq) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$$$?; tail -1 run.log; test $$$$status -eq 0
	@touch $$@
endef

# ============================================================================
# Equivalence of the slice against a release
# ============================================================================

# The golden is the reference of the release's own slice sources, taken from
# git by the file list of the release's Makefile. Both designs start from
# RELEASE_RESET_TICKS ticks of rst_mesh. Registers are free, so the search
# pairs them by name or behaviour and leaves a register that the candidate
# removes or re-encodes as free state. Keep search at all: under moved the
# checker looks only for registers moved over gates, and found no proof for a
# register stored inverted under a new name. Clock gates stand for the
# enables of their banks.
RELEASE_BASE        ?= c1cf1be
RELEASE_RESET_TICKS ?= 3
sf_slice_RELEASE_NETLIST ?= $(BUILD)/sf_slice/synth/sf_slice.v
EQ_RELEASE := $(BUILD)/sf_slice/eq_release

.PHONY: eq-release-slice
eq-release-slice: $(sf_slice_RELEASE_NETLIST) $(call stamps,tools/eq_job.tcl)
	rm -rf $(EQ_RELEASE)
	mkdir -p $(EQ_RELEASE)/release
	git archive $(RELEASE_BASE) rtl | tar -x -C $(EQ_RELEASE)/release
	git show $(RELEASE_BASE):Makefile | awk '/^sf_slice_RTL/ {keep = 1} keep {print} keep && !/\\$$/ {exit}' \
	    > $(EQ_RELEASE)/release/slice_rtl.mk
	$(MAKE) -s --no-print-directory -C $(EQ_RELEASE)/release -f slice_rtl.mk \
	    --eval 'rtl-list: ; @printf "$$(CURDIR)/%s\n" $$(sf_slice_RTL)' rtl-list > $(EQ_RELEASE)/release/rtl.list
	$(TCLSH) tools/eq_job.tcl top=sf_slice rtl=$(EQ_RELEASE)/release/rtl.list \
	    netlist=$(sf_slice_RELEASE_NETLIST) dir=$(EQ_RELEASE) stages=$(BUILD)/sf_slice/synth/stages \
	    kit=$(KIT_DIR) clocks=$(sf_slice_CLOCKS) constants=scan_en:0 remove=scan_out \
	    mode=reset reset=rst_mesh:1 reset_ticks=$(RELEASE_RESET_TICKS) registers=free \
	    clock_gates=as_enables search=all budget=$(EQ_BUDGET) threads=$(THREADS) \
	    > $(EQ_RELEASE)/job.log 2>&1 || { tail -20 $(EQ_RELEASE)/job.log; exit 1; }
	@head -1 $(EQ_RELEASE)/job.yaml
	cd $$(readlink -f $(EQ_RELEASE)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 run.log; test $$status -eq 0

# ============================================================================
# Simulation
# ============================================================================

# BENCH_FILES and BENCH_TOP come from the Makefile; SEED and PLUSARGS may be
# given on the command line. Kit cells in the RTL take the kit's own models,
# read as library files.
SEED     ?= 1
PLUSARGS ?=
CELL_LIBRARY_FILES = $(addprefix -v ,$(KIT_CELL_VERILOG))

$(BUILD)/sim/files.f: $(call stamps,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES))
	@mkdir -p $(@D)
	@printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $@

.PHONY: sim lint
sim: $(BUILD)/sim/files.f
	$(POPPY) sim -f $< $(CELL_LIBRARY_FILES) --top $(BENCH_TOP) --seed $(SEED) \
	    --timescale 1ns/1ps $(PLUSARGS)

# Warnings inside the kit's own cell models are waived.
$(BUILD)/sim/kit.vlt: $(KIT_DIR)/kit.mk
	@mkdir -p $(@D)
	@printf '`verilator_config\nlint_off -file "$(KIT_PLATFORM)/*"\n' > $@

lint: $(RTL_FILES) $(MODEL_FILES) $(BUILD)/sim/kit.vlt
	$(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(LINT_TOP) \
	    $(BUILD)/sim/kit.vlt $(RTL_FILES) $(MODEL_FILES) $(CELL_LIBRARY_FILES)
