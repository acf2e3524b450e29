# ============================================================================
# checks.mk  Project checks beyond the sign-off command
# ============================================================================

# Expects BUILD, KIT_DIR, RTL_FILES, MODEL_FILES and the kit lists from the
# Makefile. None of these rules builds a netlist or a layout: a missing
# input stops the check with its name, and an optional one is noted.

POPPY          ?= poppy
VERILATOR      ?= verilator
YOSYS          ?= yosys
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_THREADS  ?= 4

CHECKS := $(BUILD)/checks

SLICE_SYNTH := $(BUILD)/sf_slice/synth/sf_slice.v
TOP_SYNTH   := $(BUILD)/snoop_filter/synth/snoop_filter.v

# Stops a recipe when $(1) is absent: $(2) says what makes it
need_input = test -f $(1) || { echo "$@: missing $(1), made by $(2)" >&2; exit 1; }

.PHONY: checks check-xstate check-xstate-rtl check-xstate-netlist check-vt check-withdrawn check-scan-slice

checks: check-xstate check-vt check-withdrawn check-scan-slice

# ============================================================================
# Cell models from the kit's Liberty
# ============================================================================

# Every flavour of every cell, with its function from Liberty. Clock gates
# have none there, and come from tests/scan/asap7_icg.v.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
ICG_MODELS  := tests/scan/asap7_icg.v

$(CELL_MODELS): $(KIT_DIR)/kit.mk
	@mkdir -p $(@D)
	@echo "cell models from $(words $(KIT_CELL_LIB_TT)) Liberty files: $@"
	@$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$(KIT_CELL_LIB_TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# ============================================================================
# Four-state check of the control outputs after reset
# ============================================================================

XCHECK_BENCH := tests/xcheck/sf_xcheck_tb.sv
XCHECK_RUN    = $(POPPY) sim --top sf_xcheck_tb --seed 1 --timescale 1ns/1ps

# $(1) log, then the simulator's arguments
define xcheck_run
@mkdir -p $(CHECKS)/xcheck
$(XCHECK_RUN) $(2) > $(1) 2>&1; status=$$?; grep -hi "^ERROR" $(1) | head -6; grep -h "^xcheck:\|XCHECK" $(1); \
	    test $$status -eq 0 && grep -q "^XCHECK PASS" $(1) \
	    || { echo "$@: unknown control output or failed run, see $(1)" >&2; exit 1; }
endef

check-xstate: check-xstate-rtl check-xstate-netlist

check-xstate-rtl: $(RTL_FILES) $(MODEL_FILES) $(XCHECK_BENCH)
	$(call xcheck_run,$(CHECKS)/xcheck/rtl.log,$(MODEL_FILES) $(RTL_FILES) $(XCHECK_BENCH) \
	    $(addprefix -v ,$(KIT_CELL_VERILOG)))

# Both levels as synthesized, with cells from Liberty and no delays
XCHECK_NETLISTS ?= $(SLICE_SYNTH) $(TOP_SYNTH)

check-xstate-netlist: $(CELL_MODELS) $(MODEL_FILES) $(XCHECK_BENCH)
	@$(foreach netlist,$(XCHECK_NETLISTS),$(call need_input,$(netlist),synthesis);)
	$(call xcheck_run,$(CHECKS)/xcheck/netlist.log,$(MODEL_FILES) $(XCHECK_NETLISTS) $(XCHECK_BENCH) \
	    -v $(CELL_MODELS) -v $(ICG_MODELS))

# ============================================================================
# SLVT share of each level
# ============================================================================

VT_NETLISTS          ?= $(SLICE_SYNTH) $(TOP_SYNTH)
VT_OPTIONAL_NETLISTS ?= $(BUILD)/sf_slice/layout/5_place.v $(BUILD)/sf_slice/layout/final.v \
                        $(BUILD)/snoop_filter/layout/5_place.v $(BUILD)/snoop_filter/layout/final.v

check-vt:
	$(PYTHON) scripts/check_vt_share.py $(VT_NETLISTS) $(addprefix --optional ,$(VT_OPTIONAL_NETLISTS))

# ============================================================================
# Withdrawn 256x128 macro
# ============================================================================

# The GDS is read through KLayout's Python module
check-withdrawn:
	$(KLAYOUT_PYTHON) scripts/check_no_withdrawn.py --build $(BUILD) --kit $(KIT_DIR) sf_slice snoop_filter

# ============================================================================
# Scan shift through the slice's chain
# ============================================================================

# The chain's trace gives its length and polarity to the bench. The stitched
# netlist is required, the routed one is shifted too when it exists.
SCAN_SLICE_NETLIST  ?= $(BUILD)/sf_slice/layout/6_stitch.v
SCAN_SLICE_OPTIONAL ?= $(BUILD)/sf_slice/layout/final.v
SCAN_BENCH          := tests/scan/sf_scan_tb.sv
SCAN_MODELS          = $(CELL_MODELS) $(ICG_MODELS) $(MODEL_FILES)

# $(1) run folder, $(2) netlist
define scan_run
$(PYTHON) scripts/scan_chain.py $(2) --out $(1)
$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	    --top-module sf_scan_tb --Mdir $(1)/obj $(SCAN_MODELS) $(1)/physical_cells.v $(2) $(SCAN_BENCH) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
$(1)/obj/Vsf_scan_tb +verilator+rand+reset+2 $$(cat $(1)/chain.args) > $(1)/run.log 2>&1; \
	    status=$$?; grep -hi "^%Error\|^ERROR" $(1)/run.log | head -6; grep -h "^scan:\|SCAN" $(1)/run.log; \
	    test $$status -eq 0 && grep -q "^SCAN PASS" $(1)/run.log \
	    || { echo "$@: shift through $(2) failed, see $(1)/run.log" >&2; exit 1; }
endef

check-scan-slice: $(SCAN_MODELS) $(SCAN_BENCH) scripts/scan_chain.py
	@$(call need_input,$(SCAN_SLICE_NETLIST),the slice layout's stitch stage)
	$(call scan_run,$(CHECKS)/scan_slice/stitched,$(SCAN_SLICE_NETLIST))
	$(if $(wildcard $(SCAN_SLICE_OPTIONAL)),$(call scan_run,$(CHECKS)/scan_slice/routed,$(SCAN_SLICE_OPTIONAL)),@echo "note: $(SCAN_SLICE_OPTIONAL) is absent and was not shifted")
