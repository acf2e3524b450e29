# ============================================================================
# Makefile  Build of the snoop filter from RTL to sign-off
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
KIT_DIR := $(BUILD)/kit
THREADS ?= 8

.DELETE_ON_ERROR:
.PHONY: all kit model synth-slice synth-top eq-slice eq-top bench signoff ci clean

all: synth-slice synth-top

# ============================================================================
# Sources
# ============================================================================

RTL_FILES   := $(wildcard rtl/*.v rtl/*.sv)
MODEL_FILES := models/fakeram7_256x32.v models/fakeregfile_64x64.v
BENCH_ALL   := $(wildcard tb/*.v tb/*.sv)
BENCH_FILES := $(filter %_pkg.sv,$(BENCH_ALL)) $(filter-out %_pkg.sv,$(BENCH_ALL))
BENCH_TOP   ?= snoop_filter_tb
LINT_TOP    ?= snoop_filter

# The release's functional ECO, a folder of eco/ with its patches. While
# none is named, make signoff and make handoff build no ECO.
ECO_NAME ?=

# ============================================================================
# Content stamps
# ============================================================================

# Stages depend on stamps of their inputs. A stamp is rewritten only when its
# file's content changes, so a stage is redone after a real change and not
# after a fresh checkout or a touch.
STAMP_DIR := $(BUILD)/stamps
stamps     = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

# A stamp written for the first time takes the date of its file's last
# commit, or the file's own date where the file is not committed as it
# stands. A build folder carried from another checkout then keeps every
# output made after that commit. The recipe also runs under make -n and -q,
# because these would otherwise take every stamp as new. A generated file
# that a dry run has not made gets no stamp.
stamp_update = sum=$$(sha256sum < $<); [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@
stamp_create = test -e $< || exit 0; mkdir -p $(@D) && sha256sum < $< > $@ && commit="" && \
    if [ "$$(git hash-object $< 2>/dev/null)" = "$$(git rev-parse -q --verify HEAD:$< 2>/dev/null || echo none)" ]; then \
        commit=$$(git log -1 --format=%ct -- $< 2>/dev/null); fi && \
    if [ -n "$$commit" ]; then touch -d @$$commit $@; else touch -r $< $@; fi

.PHONY: FORCE
$(STAMP_DIR)/%.sum: % FORCE
	+@$(if $(wildcard $@),$(stamp_update),$(stamp_create))

# ============================================================================
# Levels
# ============================================================================

sf_slice_RTL          := $(addprefix rtl/,sf_clock_gate.v sf_oldest_pick.v sf_tag_ram.v \
                         sf_retry_ram.v sf_init_walk.v sf_input_queue.v sf_plru.v sf_tracker.v \
                         sf_retry_queue.v sf_issue.v sf_way_compare.v sf_update.v sf_slice.v)
snoop_filter_RTL      := $(RTL_FILES)

sf_slice_SDC          ?= constraints/sf_slice.func.sdc
sf_slice_RESETS       := rst_mesh
# The slice's high effort gives 21 um2 less area and 36 ps more setup slack
# after placement than medium
sf_slice_EFFORT       := high
sf_slice_CLOCKS       := clk_mesh

snoop_filter_SDC      ?= constraints/snoop_filter.func.sdc
snoop_filter_RESETS   := rst_mesh_n,rst_reg_n
snoop_filter_CLOCKS   := clk_mesh,clk_reg
snoop_filter_BLACKBOX := sf_slice

# ============================================================================
# Kit lists
# ============================================================================

# Macro, cell and technology lists of the installed kit, without the
# withdrawn 256x128 shape. Synthesis and layout link only against these.
$(KIT_DIR)/kit.mk $(KIT_DIR)/kit.tcl &: $(call stamps,scripts/kit.tcl)
	tclsh scripts/kit.tcl $(KIT_DIR)

kit: $(KIT_DIR)/kit.mk

ifeq ($(filter clean,$(MAKECMDGOALS)),)
include $(KIT_DIR)/kit.mk
endif

# ============================================================================
# Tool rules
# ============================================================================

include tools/flow.mk

include tools/layout.mk
include tools/layout_top.mk
include tools/layout_eco.mk
include tools/checks.mk

$(eval $(call synth_rules,sf_slice))
$(eval $(call synth_rules,snoop_filter))
$(eval $(call eq_rules,sf_slice))
$(eval $(call eq_rules,snoop_filter))

synth-slice: $(BUILD)/sf_slice/synth/sf_slice.v
synth-top: $(BUILD)/snoop_filter/synth/snoop_filter.v
eq-slice: $(BUILD)/sf_slice/eq/eq.pass
eq-top: $(BUILD)/snoop_filter/eq/eq.pass

# ============================================================================
# Hand-off
# ============================================================================

# The views that chip integration takes, gathered from both levels' builds
# into build/handoff/LEVEL/VIEW/, with a manifest of sizes and checksums.
# Each entry is VIEW/FILE=SOURCE.
HANDOFF := $(BUILD)/handoff

handoff_views = gds/$(1).gds=$(2)/$(1).gds lef/$(1).lef=$(2)/$(1).lef netlist/$(1).v=$(2)/$(1).v \
    sdc/$(1)_func.sdc=$(2)/$(1).sdc sdc/$(1)_shift.sdc=$(2)/$(1)_shift.sdc \
    spares/$(1)_spares.csv=$(2)/$(1)_spares.csv \
    $(foreach corner,ss tt ff,liberty/$(1)_$(corner).lib=$(2)/$(1)_$(corner).lib \
        spef/$(1)_$(corner).spef=$(2)/$(1)_$(corner).spef)

# With an ECO, the patched slice's views go out, and the top's GDS and
# timing views made on them. The top's abstract, netlist, constraints and
# bump table stay the release's, since its own layout does not change.
ifeq ($(ECO_NAME),)
HANDOFF_sf_slice     := $(call handoff_views,sf_slice,$(BUILD)/sf_slice/views)
HANDOFF_snoop_filter := $(call handoff_views,snoop_filter,$(TOP_VIEWS_DIR)) \
                        bumps/snoop_filter_bumps.toml=$(TOP_LAYOUT)/bumps.toml
HANDOFF_BUILDS       := slice-handoff top-handoff
else
HANDOFF_sf_slice     := $(call handoff_views,sf_slice,$(ECO_VIEWS))
HANDOFF_snoop_filter := gds/snoop_filter.gds=$(ECO_TOP_VIEWS)/snoop_filter.gds \
                        lef/snoop_filter.lef=$(TOP_VIEWS_DIR)/snoop_filter.lef \
                        netlist/snoop_filter.v=$(TOP_VIEWS_DIR)/snoop_filter.v \
                        sdc/snoop_filter_func.sdc=$(TOP_VIEWS_DIR)/snoop_filter.sdc \
                        sdc/snoop_filter_shift.sdc=$(TOP_VIEWS_DIR)/snoop_filter_shift.sdc \
                        $(foreach corner,ss tt ff,liberty/snoop_filter_$(corner).lib=$(ECO_TOP_VIEWS)/snoop_filter_$(corner).lib \
                            spef/snoop_filter_$(corner).spef=$(ECO_TOP_VIEWS)/snoop_filter_$(corner).spef) \
                        bumps/snoop_filter_bumps.toml=$(TOP_LAYOUT)/bumps.toml
HANDOFF_BUILDS       := eco-slice-handoff eco-top-handoff
endif

# $(1) level, $(2) hand-off file, $(3) its source
define handoff_copy
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
endef
$(foreach level,sf_slice snoop_filter,$(foreach entry,$(HANDOFF_$(level)),\
    $(eval $(call handoff_copy,$(level),$(word 1,$(subst =, ,$(entry))),$(word 2,$(subst =, ,$(entry)))))))

$(HANDOFF)/manifest.csv: $(HANDOFF_FILES) $(call stamps,scripts/handoff_manifest.py)
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $@ $(HANDOFF_FILES)

.PHONY: handoff
handoff: $(HANDOFF_BUILDS) $(HANDOFF)/manifest.csv

# Spare cells of each final layout, with type and place, for the next
# metal-only ECO
$(BUILD)/sf_slice/views/sf_slice_spares.csv: $(BUILD)/sf_slice/layout/final.def $(call stamps,scripts/spare_list.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $< --out $@

$(TOP_VIEWS_DIR)/snoop_filter_spares.csv: $(TOP_LAYOUT)/final.def $(call stamps,scripts/spare_list.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_list.py $< --out $@

# ============================================================================
# Pins and outline of release 1.1
# ============================================================================

# Chip integration holds release 1.1's views, so the top's pins, pin order
# and outline must equal its abstract's. The slice's pins must equal release
# 2.0's, whose credit pins joined in that release. The tables were written
# from those abstracts by
#   make pin-tables RELEASE_TOP_LEF=FILE RELEASE_SLICE_LEF=FILE
PIN_TABLE_TOP   := signoff/snoop_filter.pins.csv
PIN_TABLE_SLICE := signoff/sf_slice.pins.csv
PIN_CHECK_TOP   ?= $(TOP_VIEWS_DIR)/snoop_filter.lef
PIN_CHECK_SLICE ?= $(BUILD)/sf_slice/views/sf_slice.lef

.PHONY: check-pins pin-tables
check-pins: $(PIN_TABLE_TOP) $(PIN_TABLE_SLICE)
	@status=0; \
	    $(PYTHON) scripts/pin_table.py $(PIN_CHECK_TOP) --compare $(PIN_TABLE_TOP) || status=1; \
	    $(PYTHON) scripts/pin_table.py $(PIN_CHECK_SLICE) --compare $(PIN_TABLE_SLICE) || status=1; \
	    test $$status -eq 0 && echo "pins: PASS, top as in release 1.1 and slice as in release 2.0"

CHECK_STEPS += check-pins

pin-tables:
	@test -n "$(RELEASE_TOP_LEF)" -a -n "$(RELEASE_SLICE_LEF)" \
	    || { echo "pin-tables: give RELEASE_TOP_LEF and RELEASE_SLICE_LEF, the abstracts of releases 1.1 and 2.0"; exit 1; }
	$(PYTHON) scripts/pin_table.py $(RELEASE_TOP_LEF) --write $(PIN_TABLE_TOP) --comment \
	    "Generated by scripts/pin_table.py (make pin-tables) from release 1.1's top abstract, snoop_filter.lef of commit 8100e24"
	$(PYTHON) scripts/pin_table.py $(RELEASE_SLICE_LEF) --write $(PIN_TABLE_SLICE) --comment \
	    "Generated by scripts/pin_table.py (make pin-tables) from release 2.0's slice abstract, sf_slice.lef of release run R36 at commit c1cf1be"

# ============================================================================
# Bench on the RTL and the top's netlists
# ============================================================================

# Every run of design.json on the RTL, the synthesized top and the routed
# top, each netlist with the slice as RTL. The logs must be equal but for
# the simulator's time lines, and so must the port dumps of the runs that
# hold latency or binv_peak.
BENCH_NETLISTS_SYNTH  ?= $(TOP_SYNTH)
BENCH_NETLISTS_ROUTED ?= $(BUILD)/snoop_filter/layout/final.v
BENCH_NETLISTS_DIR    := $(CHECKS)/bench_netlists

.PHONY: bench-netlists bench-chains
bench-netlists: $(CELL_MODELS) $(ICG_MODELS) $(MODEL_FILES) scripts/bench_netlists.py
	@$(call need_input,$(BENCH_NETLISTS_SYNTH),synthesis)
	@$(call need_input,$(BENCH_NETLISTS_ROUTED),the top layout)
	@rm -rf $(BENCH_NETLISTS_DIR)
	$(PYTHON) scripts/bench_netlists.py --out $(BENCH_NETLISTS_DIR) --verilator $(VERILATOR) --threads $(CHECK_THREADS) \
	    --models $(MODEL_FILES) $(ICG_MODELS) --cells $(CELL_MODELS) --slice $(sf_slice_RTL) \
	    --netlist synth=$(BENCH_NETLISTS_SYNTH) --netlist routed=$(BENCH_NETLISTS_ROUTED)

# Each measuring run's figures alone, after other tests and with one more
# start-up poll read, on the RTL
BENCH_CHAINS_DIR := $(CHECKS)/bench_chains

bench-chains: $(MODEL_FILES) $(ICG_MODELS) scripts/bench_netlists.py
	@rm -rf $(BENCH_CHAINS_DIR)
	$(PYTHON) scripts/bench_netlists.py --out $(BENCH_CHAINS_DIR) --verilator $(VERILATOR) --threads $(CHECK_THREADS) \
	    --models $(MODEL_FILES) $(ICG_MODELS) --chains

# ============================================================================
# Functional ECO
# ============================================================================

# An ECO patches the routed slice of the release named here, so its base
# must be that release's build exactly. The sums of the base's layout, GDS
# and views are taken from the build folder of the release run by
#   make eco-base-sums BASE_BUILD=FOLDER BASE_RUN=RUN
# and check-eco-base holds a rebuilt base against them. A GDS is summed
# without the dates that it carries.
ECO_BASE       := 2.3
ECO_BASE_SUMS  := eco/release_$(ECO_BASE).sums
ECO_BASE_FILES := sf_slice/layout/10_eco.def sf_slice/layout/final.def sf_slice/layout/final.v \
    sf_slice/final.gds $(addprefix sf_slice/views/sf_slice,.lef .v .sdc _shift.sdc \
        $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef)) \
    snoop_filter/layout/final.def snoop_filter/layout/final.v snoop_filter/layout/bumps.toml \
    snoop_filter/final.gds $(addprefix snoop_filter/views/snoop_filter,.lef .v .sdc _shift.sdc \
        $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))

.PHONY: eco-base-sums check-eco-base checks-eco
eco-base-sums:
	@test -n "$(BASE_BUILD)" -a -n "$(BASE_RUN)" || \
	    { echo "eco-base-sums: give BASE_BUILD, the build folder of release $(ECO_BASE), and BASE_RUN, its run"; exit 1; }
	$(PYTHON) scripts/build_sums.py --root $(BASE_BUILD) --sums $(ECO_BASE_SUMS) \
	    --comment "Generated by make eco-base-sums from release $(ECO_BASE)'s build folder (run $(BASE_RUN))" \
	    --write $(ECO_BASE_FILES)

check-eco-base: $(addprefix $(BUILD)/,$(ECO_BASE_FILES))
	@test -f $(ECO_BASE_SUMS) || { echo "check-eco-base: no $(ECO_BASE_SUMS), made by make eco-base-sums"; exit 1; }
	$(PYTHON) scripts/build_sums.py --root $(BUILD) --sums $(ECO_BASE_SUMS)

# The own checks on the ECO: the patched RTL and slice netlists, the patched
# slice's GDS, and flat timing from the two sign-off runs of the ECO. The
# floorplan checks read the release's stages, which the ECO keeps.
ECO_CHECK_VARS = CHECKS=$(ECO_BUILD)/checks RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" \
    XCHECK_NETLISTS="$(ECO_SLICE)/synth/sf_slice.v $(BUILD)/snoop_filter/synth/snoop_filter.v" \
    VT_NETLISTS="$(ECO_SLICE)/synth/sf_slice.v $(BUILD)/snoop_filter/synth/snoop_filter.v" \
    VT_OPTIONAL_NETLISTS="$(ECO_LAYOUT)/final.v $(BUILD)/snoop_filter/layout/final.v" \
    SCAN_SLICE_OPTIONAL=$(ECO_LAYOUT)/final.v SCAN_TOP_SLICE_NETLIST=$(ECO_LAYOUT)/final.v \
    FLAT_SLICE_RUN=$(BUILD)/signoff/sf_slice_eco FLAT_TOP_RUN=$(BUILD)/signoff/snoop_filter_eco \
    WITHDRAWN_ALSO="$(ECO_SLICE) $(ECO_TOP)"

checks-eco: eco-source
	$(MAKE) checks $(ECO_CHECK_VARS)

# ============================================================================
# Protocol models
# ============================================================================

ifneq ($(wildcard protocol/model.mk),)
include protocol/model.mk
else
model:
	@echo "protocol/model.mk is missing"; exit 1
endif

# ============================================================================
# Sign-off
# ============================================================================

bench:
	signoff run signoff/snoop_filter.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# The landing checks: bench and mutants, slice through placement,
# equivalence of the placed netlist, early sign-off of both levels
ci:
	bash scripts/ci.sh

# Both levels rebuilt from a clean checkout, then one whole sign-off run at
# a time, the partition ahead of the top, then the own checks. SIGNOFF_FLAGS
# goes to both whole runs, for example --record. With an ECO,
# the rebuilt release is held against its sums in place of its own sign-off,
# and the ECO is built and signed off at both levels. A level that is not
# signed off stops the target.
signoff: slice-handoff top-handoff
ifeq ($(ECO_NAME),)
	signoff run signoff/sf_slice.toml $(SIGNOFF_FLAGS)
	signoff run signoff/snoop_filter.toml $(SIGNOFF_FLAGS)
	$(MAKE) checks
else
	$(MAKE) check-eco-base
	$(MAKE) eco-slice-handoff eco-top-handoff
	signoff run signoff/sf_slice_eco.toml
	signoff run signoff/snoop_filter_eco.toml
	$(MAKE) checks-eco
endif

# ============================================================================
# Clean
# ============================================================================

clean:
	rm -rf $(KIT_DIR) $(BUILD)/sf_slice $(BUILD)/snoop_filter $(BUILD)/sim $(BUILD)/signoff $(HANDOFF)
