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

.PHONY: checks check-xstate check-xstate-rtl check-xstate-netlist check-vt check-withdrawn check-scan-slice \
        check-scan-top check-flat-timing check-floorplan probe-binv-rate probe-binv-peak binv-table binv-peak-seeds binv-rate-seeds \
        area-by-module

# Every check in turn, each with its log and one line of result
CHECK_STEPS := check-xstate check-vt check-withdrawn check-floorplan check-scan-slice check-scan-top \
               check-flat-timing

checks:
	@mkdir -p $(CHECKS)/logs; failed=""; \
	    for step in $(CHECK_STEPS); do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step > $(CHECKS)/logs/$$step.log 2>&1; then verdict=pass; \
	        else verdict=FAIL; failed="$$failed $$step"; fi; \
	        printf "%-18s %-4s %5d s  %s\n" $$step $$verdict $$(( $$(date +%s) - start )) \
	            "$$(grep -v '^make' $(CHECKS)/logs/$$step.log | tail -1)"; \
	    done; \
	    test -z "$$failed" || { echo "checks: FAIL in$$failed, logs in $(CHECKS)/logs" >&2; exit 1; }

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
	@echo "xstate: PASS, no unknown control output after reset, RTL and synthesized netlists"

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

# The GDS is read through KLayout's Python module. The netlists and DEFs
# that the last sign-off runs exported are read too, where they exist.
WITHDRAWN_ALSO ?=

check-withdrawn:
	$(KLAYOUT_PYTHON) scripts/check_no_withdrawn.py --build $(BUILD) --kit $(KIT_DIR) $(addprefix --also ,$(WITHDRAWN_ALSO)) \
	    --also $(FLAT_SLICE_RUN)/layout --also $(FLAT_TOP_RUN)/layout sf_slice snoop_filter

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
	@echo "slice scan: PASS, $$(grep -h '^scan:' $(CHECKS)/scan_slice/stitched/run.log)"

# ============================================================================
# Flat timing of the top with its eight slices
# ============================================================================

# Each level as a whole sign-off run leaves it. An older run is timed by
# giving its folder in FLAT_SLICE_RUN or FLAT_TOP_RUN.
STA            ?= sta
FLAT_SLICE_RUN ?= $(BUILD)/signoff/sf_slice
FLAT_TOP_RUN   ?= $(BUILD)/signoff/snoop_filter

FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef
FLAT_TOP_SPEF_SS   ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF   ?= $(FLAT_TOP_RUN)/parasitics/FF.spef

# The kit's clock gates pass the clock only under a condition on ENA and SE,
# so OpenSTA stops it where scan_en holds SE high, and shift mode would leave
# the gated registers unclocked. The copies of the sequential Liberty drop
# that condition.
FLAT_LIB_DIR := $(CHECKS)/liberty
FLAT_GATE_ARC := when : "(ENA) + (!ENA \* SE)";
flat_libs = $(foreach lib,$(KIT_CELL_LIB_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib))) \
	    $(KIT_MACRO_LIB_$(1))

FLAT_ROLE_SS   := slow
FLAT_ROLE_FF   := fast
FLAT_SDC_func  ?= constraints/snoop_filter.func.sdc
FLAT_SDC_shift ?= constraints/snoop_filter.shift.sdc
FLAT_RUNS      ?= func_SS func_FF shift_SS shift_FF
FLAT_DIR       := $(CHECKS)/flat_timing

# One sta session a mode and corner, one thread each, all four at once.
# Only one corner is loaded in a session, because with several the views mix
# corners. $(1) mode, $(2) corner
define flat_run
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
	    FLAT_LIBS="$(strip $(call flat_libs,$(2)))" FLAT_SDC=$(FLAT_SDC_$(1)) \
	    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ROLE=$(FLAT_ROLE_$(2)) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	    $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 & pids="$$pids $$!";
endef

check-flat-timing: scripts/flat_timing.tcl
	@$(foreach input,$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,SS FF,$(FLAT_SLICE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))),\
	    $(call need_input,$(input),a whole sign-off run of its level);)
	@rm -rf $(FLAT_DIR) $(FLAT_LIB_DIR) && mkdir -p $(FLAT_DIR) $(FLAT_LIB_DIR)
	@$(foreach lib,$(foreach corner,SS FF,$(filter %.lib,$(KIT_CELL_LIB_$(corner)))),$(if $(findstring _SEQ_,$(notdir $(lib))),\
	    sed '/$(FLAT_GATE_ARC)/d' $(lib) > $(FLAT_LIB_DIR)/$(notdir $(lib)) && ! cmp -s $(lib) $(FLAT_LIB_DIR)/$(notdir $(lib)) \
	    || { echo "$@: no clock-gate condition found in $(lib)" >&2; exit 1; };))
	@pids=""; $(foreach run,$(FLAT_RUNS),$(call flat_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))) \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    for run in $(FLAT_RUNS); do \
	        if [ -s $(FLAT_DIR)/$$run/summary.txt ]; then cat $(FLAT_DIR)/$$run/summary.txt; \
	        else echo "$$run  no result, see $(FLAT_DIR)/$$run.log"; status=1; fi; \
	    done > $(FLAT_DIR)/summary.txt; \
	    cat $(FLAT_DIR)/summary.txt; grep -hs "^FAIL" $(FLAT_DIR)/*/report.txt | head -8; grep -h "^flat_timing:" $(FLAT_DIR)/*.log; \
	    test $$status -eq 0 || { echo "$@: FAIL, see $(FLAT_DIR)" >&2; exit 1; }; \
	    echo "flat timing: PASS in $(words $(FLAT_RUNS)) modes and corners"

# ============================================================================
# Scan shift through the top's ten chains
# ============================================================================

# Chains 0 to 7 run through one slice each, so the slice's routed netlist
# stands in for every instance. Both clocks are driven from one edge.
SCAN_TOP_NETLIST       ?= $(BUILD)/snoop_filter/layout/final.v
SCAN_TOP_SLICE_NETLIST ?= $(BUILD)/sf_slice/layout/final.v
SCAN_TOP_BENCH         := tests/scan/sf_scan_top_tb.sv
SCAN_TOP_CONFIG        := tests/scan/sf_scan_top.vlt
SCAN_TOP_DIR           := $(CHECKS)/scan_top

check-scan-top: $(SCAN_MODELS) $(SCAN_TOP_BENCH) $(SCAN_TOP_CONFIG) scripts/scan_chain.py
	@$(call need_input,$(SCAN_TOP_NETLIST),the top layout)
	@$(call need_input,$(SCAN_TOP_SLICE_NETLIST),the slice layout)
	@rm -rf $(SCAN_TOP_DIR) && mkdir -p $(SCAN_TOP_DIR)
	$(PYTHON) scripts/scan_chain.py $(SCAN_TOP_NETLIST) --chains 10 --block sf_slice=$(SCAN_TOP_SLICE_NETLIST) \
	    --out $(SCAN_TOP_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) --threads 1 \
	    --hierarchical $(SCAN_TOP_CONFIG) --top-module sf_scan_top_tb --Mdir $(SCAN_TOP_DIR)/obj \
	    $(SCAN_MODELS) $(SCAN_TOP_DIR)/physical_cells.v \
	    $(SCAN_TOP_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TOP_BENCH) \
	    > $(SCAN_TOP_DIR)/build.log 2>&1 || { tail -20 $(SCAN_TOP_DIR)/build.log; exit 1; }
	@$(SCAN_TOP_DIR)/obj/Vsf_scan_top_tb +verilator+rand+reset+2 $$(cat $(SCAN_TOP_DIR)/chain.args) \
	    > $(SCAN_TOP_DIR)/run.log 2>&1; \
	    status=$$?; grep -hi "^%Error\|^ERROR" $(SCAN_TOP_DIR)/run.log | head -6; grep -h "^scan:\|SCAN" $(SCAN_TOP_DIR)/run.log; \
	    test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_TOP_DIR)/run.log \
	    || { echo "$@: shift through $(SCAN_TOP_NETLIST) failed, see $(SCAN_TOP_DIR)/run.log" >&2; exit 1; }
	@echo "top scan: PASS, $$(grep -c '^scan: chain .* 0 wrong' $(SCAN_TOP_DIR)/run.log) chains shifted without a wrong bit"

# ============================================================================
# Floorplan targets on the placed and routed layouts
# ============================================================================

# The layout's own checks of the placed databases, and the same again on the
# routed ones, whose signal wiring is held to each level's layers
FLOORPLAN_SLICE_LAYOUT ?= $(BUILD)/sf_slice/layout
FLOORPLAN_TOP_LAYOUT   ?= $(BUILD)/snoop_filter/layout
FLOORPLAN_SLICE_LEF    ?= $(TOP_SLICE_LEF)
FLOORPLAN_DIR          := $(CHECKS)/floorplan

# $(1) log name, then the script and its arguments
define floorplan_run
tclsh $(2) > $(FLOORPLAN_DIR)/$(1).log 2>&1; status=$$?; grep -h "^FAIL" $(FLOORPLAN_DIR)/$(1).log; \
	    echo "$(1): $$(grep -c '^pass' $(FLOORPLAN_DIR)/$(1).log) targets met, $$(tail -1 $(FLOORPLAN_DIR)/$(1).log)"; \
	    test $$status -eq 0 || { echo "$@: $(1) failed, see $(FLOORPLAN_DIR)/$(1).log" >&2; exit 1; }
endef

check-floorplan: scripts/check_floorplan.tcl scripts/check_top_floorplan.tcl
	@$(foreach def,1_floorplan 5_place final,$(call need_input,$(FLOORPLAN_SLICE_LAYOUT)/$(def).def,the slice layout);)
	@$(foreach def,5_place final,$(call need_input,$(FLOORPLAN_TOP_LAYOUT)/$(def).def,the top layout);)
	@$(call need_input,$(FLOORPLAN_SLICE_LEF),the slice's abstract)
	@rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	@$(call floorplan_run,slice_placed,scripts/check_floorplan.tcl $(FLOORPLAN_SLICE_LAYOUT)/1_floorplan.def \
	    $(FLOORPLAN_SLICE_LAYOUT)/5_place.def)
	@$(call floorplan_run,slice_routed,scripts/check_floorplan.tcl $(FLOORPLAN_SLICE_LAYOUT)/1_floorplan.def \
	    $(FLOORPLAN_SLICE_LAYOUT)/final.def routed)
	@$(call floorplan_run,top_placed,scripts/check_top_floorplan.tcl $(FLOORPLAN_TOP_LAYOUT)/5_place.def \
	    $(FLOORPLAN_SLICE_LEF))
	@$(call floorplan_run,top_routed,scripts/check_top_floorplan.tcl $(FLOORPLAN_TOP_LAYOUT)/final.def \
	    $(FLOORPLAN_SLICE_LEF) routed)
	@echo "floorplan: PASS on the placed and routed slice and top"

# ============================================================================
# Wait counts of the back-invalidation rate run
# ============================================================================

# The bench's binv_rate run with counters bound into every slice and the top.
# The sign-off bench may not reach inside the design, so this build stands
# apart from it and from make checks. PROBE_ARGS adds plusargs, for example
# PROBE_ARGS="+binv_demand=0.93 +binv_credits=32".
PROBE_FILES := tests/probe/sf_probe_pkg.sv tests/probe/sf_slice_probe.sv tests/probe/sf_credit_probe.sv
PROBE_DIR   := $(CHECKS)/probe_binv_rate
PROBE_SEED  ?= 1
PROBE_ARGS  ?=

probe-binv-rate: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(PROBE_FILES)
	@mkdir -p $(PROBE_DIR)
	$(POPPY) sim --top snoop_filter_tb --seed $(PROBE_SEED) --timescale 1ns/1ps $(MODEL_FILES) $(RTL_FILES) \
	    $(BENCH_FILES) $(PROBE_FILES) $(addprefix -v ,$(KIT_CELL_VERILOG)) +test=binv_rate +period_ns=1 $(PROBE_ARGS) \
	    > $(PROBE_DIR)/run.log 2>&1; \
	    grep -h "binv_rate:\|^FIGURE\|^ERROR\|^BENCH\|^probe:" $(PROBE_DIR)/run.log | sed 's/^\[[0-9]*\] //'; \
	    grep -q "^probe: link credits" $(PROBE_DIR)/run.log || { echo "$@: no counts, see $(PROBE_DIR)/run.log" >&2; exit 1; }

# ============================================================================
# Rate table of the datasheet
# ============================================================================

# The bench's binv_rate run over shares of replacing lookups and link depths,
# one line a run, for the table of the datasheet's section 6.2. A run that
# misses its bars still prints its figures, and the table shows them. The
# table was measured over one window, so BINV_TABLE_WINDOWS stays 1 for it.
BINV_TABLE_DIR     := $(CHECKS)/binv_table
BINV_TABLE_SHARES  ?= 0.64 0.72 0.80 0.86 0.93
BINV_TABLE_DEPTHS  ?= 8 12 16 24
BINV_TABLE_WINDOWS ?= 1
binv_figure = $$(awk '/^FIGURE binv_rate_$(1) / {print $$3}' $$log)

binv-table: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)
	@mkdir -p $(BINV_TABLE_DIR)
	@printf '%-7s %-8s %-10s %-9s %-9s %s\n' share credits per_cycle accepted answered refused
	@for share in $(BINV_TABLE_SHARES); do for depth in $(BINV_TABLE_DEPTHS); do \
	    log=$(BINV_TABLE_DIR)/run_$${share}_$${depth}.log; \
	    $(POPPY) sim --top snoop_filter_tb --seed 1 --timescale 1ns/1ps $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	        $(addprefix -v ,$(KIT_CELL_VERILOG)) +test=binv_rate +period_ns=1 \
	        +binv_demand=$$share +binv_credits=$$depth +binv_windows=$(BINV_TABLE_WINDOWS) > $$log 2>&1; \
	    grep -q "^FIGURE binv_rate_refused_cycles" $$log || { echo "binv-table: no figures in $$log" >&2; exit 1; }; \
	    printf '%-7s %-8s %-10s %-9s %-9s %s\n' $$share $$depth $(call binv_figure,per_cycle) \
	        $(call binv_figure,lookups_per_ns) $(call binv_figure,answered_per_ns) $(call binv_figure,refused_cycles); \
	done; done

# ============================================================================
# Peak run in sign-off's simulator, with the peak probe bound in
# ============================================================================

# One Verilator build of the bench on the RTL, with the options of the
# sign-off bench build, serves the seed table and the peak probe. The probe
# only reads the design and the bench, so a run's history is that of the
# bench alone. The bench's test process is one C++ file of about 30 MB,
# which takes most of an hour at -O1, so it is compiled at -O0 first, and
# its precompiled header is dropped because the other files' flags differ.
PEAK_DIR         := $(CHECKS)/peak_bench
PEAK_BIN         := $(PEAK_DIR)/obj/Vbench
PEAK_PROBE_FILES := tests/probe/sf_peak_probe_pkg.sv tests/probe/sf_slice_peak_probe.sv tests/probe/sf_peak_probe.sv
PEAK_SOURCES     := $(filter %_pkg.sv,$(BENCH_FILES)) $(MODEL_FILES) $(ICG_MODELS) $(RTL_FILES) \
                    $(filter-out %_pkg.sv,$(BENCH_FILES)) $(PEAK_PROBE_FILES)
PEAK_RUN          = $(PEAK_BIN) +verilator+seed+1 +test=binv_peak +period_ns=1

$(PEAK_BIN): $(PEAK_SOURCES) $(wildcard tb/*.svh)
	@rm -rf $(PEAK_DIR) && mkdir -p $(PEAK_DIR)
	@echo "peak bench: Verilator build in $(PEAK_DIR)"
	@$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench -o Vbench \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -DSF_SRAM_UPSET -Itb --top-module $(BENCH_TOP) --Mdir $(PEAK_DIR)/obj $(PEAK_SOURCES) \
	    > $(PEAK_DIR)/build.log 2>&1 || { tail -20 $(PEAK_DIR)/build.log; exit 1; }
	@large=$$(cd $(PEAK_DIR)/obj && find . -maxdepth 1 -name '*.cpp' -size +8M | sed 's/^\.\///; s/\.cpp$$/.o/'); \
	    $(MAKE) -s -C $(PEAK_DIR)/obj -f Vbench.mk -j $(CHECK_THREADS) OPT_FAST=-O0 VK_PCH_I_FAST= OBJCACHE= \
	        -o Vbench__pch.h.fast.gch $$large >> $(PEAK_DIR)/build.log 2>&1 \
	    && $(MAKE) -s -C $(PEAK_DIR)/obj -f Vbench.mk -j $(CHECK_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	        $$(for object in $$large; do echo "-o $$object"; done) >> $(PEAK_DIR)/build.log 2>&1 \
	    || { tail -20 $(PEAK_DIR)/build.log; exit 1; }
	@test -x $@ || { echo "peak bench: no $@ after the build, see $(PEAK_DIR)/build.log" >&2; exit 1; }

# ============================================================================
# Spread of the peak run over stimulus seeds
# ============================================================================

# The bench's binv_peak run alone with other stimulus seeds (+seed) and
# windows, one line a run, to show how far its figures depend on the one
# seed that sign-off runs. Runs go side by side, CHECK_THREADS at a time. A
# run that misses its bars still prints its figures, and the table shows
# them with the bench's verdict.
PEAK_SEEDS_DIR     := $(CHECKS)/binv_peak_seeds
PEAK_SEEDS         ?= $(shell seq 1 48)
PEAK_SEEDS_WINDOWS ?= 5000 20000
PEAK_SEEDS_ARGS    ?=
peak_figure = $$(awk '/^FIGURE binv_peak_$(1) / {print $$3}' $$log)

binv-peak-seeds: $(PEAK_BIN)
	@rm -rf $(PEAK_SEEDS_DIR) && mkdir -p $(PEAK_SEEDS_DIR)
	@for window in $(PEAK_SEEDS_WINDOWS); do for seed in $(PEAK_SEEDS); do echo "$$window $$seed"; done; done | \
	    xargs -P $(CHECK_THREADS) -n 2 sh -c '$(PEAK_RUN) +seed=$$1 +binv_window=$$0 $(PEAK_SEEDS_ARGS) \
	        > $(PEAK_SEEDS_DIR)/run_$$0_$$1.log 2>&1; exit 0'
	@printf '%-7s %-5s %-10s %-9s %-9s %-8s %s\n' window seed per_cycle accepted answered refused bench
	@passed=0; runs=0; for window in $(PEAK_SEEDS_WINDOWS); do for seed in $(PEAK_SEEDS); do \
	    log=$(PEAK_SEEDS_DIR)/run_$${window}_$${seed}.log; \
	    line="$(call peak_figure,per_cycle) $(call peak_figure,lookups_per_ns) $(call peak_figure,answered_per_ns) $(call peak_figure,refused_cycles)"; \
	    echo "$$line" | grep -qE '^[0-9]+\.[0-9]{3} [0-9]+\.[0-9]{3} [0-9]+\.[0-9]{3} [0-9]+$$' \
	        || { echo "binv-peak-seeds: no figures or figures not numbers in $$log: $$line" >&2; exit 1; }; \
	    verdict=$$(sed -n 's/^BENCH \(PASS\|FAIL\).*/\1/p' $$log | head -1); \
	    test -n "$$verdict" || { echo "binv-peak-seeds: no verdict in $$log" >&2; exit 1; }; \
	    printf '%-7s %-5s %-10s %-9s %-9s %-8s %s\n' $$window $$seed $$line $$verdict; \
	    runs=$$((runs + 1)); test $$verdict = FAIL || passed=$$((passed + 1)); \
	done; done; echo "binv-peak-seeds: $$passed of $$runs runs pass, logs in $(PEAK_SEEDS_DIR)"

# ============================================================================
# Spread of the rate run over stimulus seeds
# ============================================================================

# The bench's binv_rate run alone, from the peak run's build, with other
# stimulus seeds (+seed), each over RATE_SEEDS_WINDOWS windows in a row. One
# line a run gives the worst window's figures, which window that was, the
# refused request cycles of every window and the bench's verdict. Runs go
# side by side, CHECK_THREADS at a time.
RATE_SEEDS_DIR     := $(CHECKS)/binv_rate_seeds
RATE_SEEDS         ?= $(shell seq 1 40)
RATE_SEEDS_WINDOWS ?= 4
RATE_SEEDS_ARGS    ?=
RATE_RUN            = $(PEAK_BIN) +verilator+seed+1 +test=binv_rate +period_ns=1
rate_figure = $$(awk '/^FIGURE binv_rate_$(1) / {print $$3}' $$log)

binv-rate-seeds: $(PEAK_BIN)
	@rm -rf $(RATE_SEEDS_DIR) && mkdir -p $(RATE_SEEDS_DIR)
	@for seed in $(RATE_SEEDS); do echo $$seed; done | \
	    xargs -P $(CHECK_THREADS) -n 1 sh -c '$(RATE_RUN) +seed=$$0 +binv_windows=$(RATE_SEEDS_WINDOWS) $(RATE_SEEDS_ARGS) \
	        > $(RATE_SEEDS_DIR)/run_$$0.log 2>&1; exit 0'
	@printf '%-5s %-10s %-9s %-9s %-8s %-7s %-16s %s\n' seed per_cycle accepted answered refused window by_window bench
	@passed=0; runs=0; for seed in $(RATE_SEEDS); do \
	    log=$(RATE_SEEDS_DIR)/run_$$seed.log; \
	    line="$(call rate_figure,per_cycle) $(call rate_figure,lookups_per_ns) $(call rate_figure,answered_per_ns) $(call rate_figure,refused_cycles)"; \
	    echo "$$line" | grep -qE '^[0-9]+\.[0-9]{3} [0-9]+\.[0-9]{3} [0-9]+\.[0-9]{3} [0-9]+$$' \
	        || { echo "binv-rate-seeds: no figures or figures not numbers in $$log: $$line" >&2; exit 1; }; \
	    windows=$$(grep -c '^\[[0-9]*\] binv_rate: window ' $$log); \
	    if [ $(RATE_SEEDS_WINDOWS) -gt 1 ]; then \
	        worst=$$(sed -n 's/.* figures of window \([0-9]*\), the worst$$/\1/p' $$log); \
	        by_window=$$(sed -n 's/.* refused request cycles \([0-9, ]*\), figures of window .*/\1/p' $$log | tr -d ' '); \
	    else \
	        worst=1; by_window=$$(echo "$$line" | cut -d' ' -f4); \
	    fi; \
	    test "$$windows" -eq $(RATE_SEEDS_WINDOWS) -a -n "$$worst" \
	        && echo "$$by_window" | grep -qE "^[0-9]+(,[0-9]+){$$(($(RATE_SEEDS_WINDOWS) - 1))}\$$" \
	        || { echo "binv-rate-seeds: $$windows of $(RATE_SEEDS_WINDOWS) windows or no worst window in $$log" >&2; exit 1; }; \
	    verdict=$$(sed -n 's/^BENCH \(PASS\|FAIL\).*/\1/p' $$log | head -1); \
	    test -n "$$verdict" || { echo "binv-rate-seeds: no verdict in $$log" >&2; exit 1; }; \
	    printf '%-5s %-10s %-9s %-9s %-8s %-7s %-16s %s\n' $$seed $$line $$worst $$by_window $$verdict; \
	    runs=$$((runs + 1)); test $$verdict = FAIL || passed=$$((passed + 1)); \
	done; echo "binv-rate-seeds: $$passed of $$runs runs pass every window, logs in $(RATE_SEEDS_DIR)"

# ============================================================================
# Wait counts of the peak run
# ============================================================================

# The peak probe's lines for each seed and window of PEAK_PROBE_SEEDS and
# PEAK_PROBE_WINDOWS, from the seed table's build. PEAK_PROBE_ARGS adds
# plusargs, for example +probe_before=2000 (cycles before the first refusal)
# or +probe_step=250 (rows of the build-up trace).
PEAK_PROBE_DIR     := $(CHECKS)/probe_binv_peak
PEAK_PROBE_SEEDS   ?= 1
PEAK_PROBE_WINDOWS ?= 5000
PEAK_PROBE_ARGS    ?=

probe-binv-peak: $(PEAK_BIN)
	@rm -rf $(PEAK_PROBE_DIR) && mkdir -p $(PEAK_PROBE_DIR)
	@for window in $(PEAK_PROBE_WINDOWS); do for seed in $(PEAK_PROBE_SEEDS); do echo "$$window $$seed"; done; done | \
	    xargs -P $(CHECK_THREADS) -n 2 sh -c '$(PEAK_RUN) +seed=$$1 +binv_window=$$0 $(PEAK_SEEDS_ARGS) $(PEAK_PROBE_ARGS) \
	        > $(PEAK_PROBE_DIR)/run_$$0_$$1.log 2>&1; exit 0'
	@for window in $(PEAK_PROBE_WINDOWS); do for seed in $(PEAK_PROBE_SEEDS); do \
	    log=$(PEAK_PROBE_DIR)/run_$${window}_$${seed}.log; \
	    echo "probe-binv-peak: window $$window, seed $$seed"; \
	    grep -h "^FIGURE binv_peak\|^BENCH\|^probe:" $$log; \
	    cycles=$$(sed -n 's/^probe: window of \([0-9]*\) cycles.*/\1/p' $$log); \
	    rows=$$(grep -cE '^probe: window +[0-7] +[1-9][0-9]*( +-?[0-9]+(\.[0-9]+)?){27}$$' $$log); \
	    test "$${cycles:-0}" -gt 0 && test "$$rows" -eq 8 && grep -q "^probe: end" $$log \
	        || { echo "probe-binv-peak: counts missing in $$log ($${cycles:-no} window cycles, $$rows of 8 slice rows)" >&2; exit 1; }; \
	    if grep -q "^probe: refusal first at cycle [0-9]*, slice" $$log; then \
	        test $$(grep -cE '^probe: (before|refusing) +[0-7] ' $$log) -eq 2 \
	            || { echo "probe-binv-peak: no rows of the refusing slice in $$log" >&2; exit 1; }; \
	    fi; \
	done; done

# ============================================================================
# Cells, area and flops of the slice by module, for several commits
# ============================================================================

# Each commit's slice RTL and constraints, taken from git, are synthesized
# by tools/synth.tcl with the modules kept apart and one effort, so that
# releases are compared by one script and one set of settings.
AREA_COMMITS ?= 8e06ccd c1cf1be HEAD
AREA_EFFORT  ?= medium
AREA_DIR     := $(CHECKS)/area

area-by-module: tools/area_table.py tools/synth.tcl
	@for commit in $(AREA_COMMITS); do \
	    dir=$(AREA_DIR)/$$commit; rm -rf $$dir; mkdir -p $$dir/src; \
	    git archive $$commit rtl constraints | tar -x -C $$dir/src || exit 1; \
	    for file in $(sf_slice_RTL); do echo $$dir/src/$$file; done > $$dir/rtl.list; \
	    echo "area-by-module: $$commit"; \
	    $(GATESYN) tools/synth.tcl top=sf_slice rtl=$$dir/rtl.list out=$$dir/out kit=$(KIT_DIR) \
	        sdc=$$dir/src/$(sf_slice_SDC) sdc_dir=$(SDC_READ_DIR) resets=$(sf_slice_RESETS) \
	        effort=$(AREA_EFFORT) hierarchy=apart threads=$(THREADS) > $$dir/synth.log 2>&1 \
	        || { tail -5 $$dir/synth.log; exit 1; }; \
	done
	$(PYTHON) tools/area_table.py $(foreach commit,$(AREA_COMMITS),$(commit)=$(AREA_DIR)/$(commit)/out)
