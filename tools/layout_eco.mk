# ============================================================================
# layout_eco.mk  Functional ECO of the routed slice, and the top on it
# ============================================================================

# The frozen design's RTL, scripts and database stay as they are. The ECO
# applies its patches to a copy of the sources, synthesizes the changed
# slice, patches the routed slice of the release with the changed cones,
# and repairs, fills and streams the result. The top's own netlist and
# layout are the release's; only its GDS and timing views are remade on the
# patched slice. Expects the variables of layout.mk and layout_top.mk, and
# ECO_NAME, the folder of eco/ that holds the ECO's patches.

ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_SLICE   := $(ECO_BUILD)/sf_slice
ECO_LAYOUT  := $(ECO_SLICE)/layout
ECO_LOGS    := $(ECO_LAYOUT)/logs
ECO_VIEWS   := $(ECO_SLICE)/views
ECO_GDS     := $(ECO_SLICE)/final.gds
ECO_FINAL   := $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def
ECO_TOP     := $(ECO_BUILD)/snoop_filter
ECO_TOP_VIEWS := $(ECO_TOP)/views

# ============================================================================
# Sources and synthesis
# ============================================================================

# The list of patches is rewritten only when it changes, so that another
# ECO, or a patch taken away, redoes the copy
$(ECO_BUILD)/patches.list: FORCE
	+@mkdir -p $(@D); list="$(ECO_PATCHES)"; [ "$$(cat $@ 2>/dev/null)" = "$$list" ] || echo "$$list" > $@

$(ECO_SRC)/design.json: $(ECO_BUILD)/patches.list $(call stamps,$(ECO_PATCHES) $(RTL_FILES) $(MODEL_FILES) \
    $(BENCH_ALL) design.json $(wildcard designs/*.json) scripts/eco_source.py)
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/$(ECO_NAME); ECO_NAME names the ECO's folder of eco/"; exit 1; }
	$(PYTHON) scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

# Synthesis follows the content of the patched RTL, not the copy's dates
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(sf_slice_RTL))
$(ECO_SLICE_RTL): $(ECO_SRC)/design.json ;

$(ECO_SLICE)/synth/sf_slice.v: $(call stamps,$(ECO_SLICE_RTL) $(sf_slice_SDC) tools/synth.tcl $(KIT_DIR)/kit.tcl)
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_SLICE_RTL) > $(@D)/rtl.list
	$(GATESYN) tools/synth.tcl top=sf_slice rtl=$(@D)/rtl.list out=$(@D) kit=$(KIT_DIR) \
	    sdc=$(sf_slice_SDC) sdc_dir=$(SDC_READ_DIR) resets=$(sf_slice_RESETS) blackbox= box_libs= \
	    slvt=$(SYNTH_SLVT) leak_price=$(SYNTH_LEAK_PRICE) effort=$(SYNTH_EFFORT) threads=$(THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/vt.txt

# ============================================================================
# Patch, repair, fill
# ============================================================================

eco_layout_env = KIT_DIR=$(KIT_DIR) SYNTH_NETLIST=$(ECO_SLICE)/synth/sf_slice.v \
    SDC_FILE=$(sf_slice_LAYOUT_SDC) RESULTS_DIR=$(ECO_LAYOUT) \
    REPORTS_DIR=$(ECO_LAYOUT)/reports STAGE_CHECKS=tools/layout_checks.tcl

# The patch stage names the changed end points and proves the patch with
# eqcheck, register by register against the new synthesis, scan_en held at 0
ECO_EQUIV = $(PYTHON) tools/eco_equiv.py --kit $(KIT_DIR) $(addprefix --clock ,$(subst $(comma), ,$(sf_slice_CLOCKS))) \
    --constant scan_en=0 --remove scan_out --threads $(THREADS)

# The base is the release's routed slice, before fill
$(ECO_LAYOUT)/10_base.odb: $(SLICE_LAYOUT)/10_eco.odb
	@mkdir -p $(@D)
	cp $< $@

# One stage: $(1) its database name, $(2) its script, $(3) its inputs, $(4)
# settings of the stage
define eco_stage
$(ECO_LAYOUT)/$(1).odb $(ECO_LAYOUT)/$(1).def &: $(3) $(call stamps,flow/sf_slice/$(2).tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	$(eco_layout_env) $(4) $(call LAYPNR_RUN,$(ECO_LOGS)/$(1)) flow/sf_slice/$(2).tcl \
	    > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt
endef

$(eval $(call eco_stage,11_patch,patch,$(ECO_LAYOUT)/10_base.odb \
    $(call stamps,$(ECO_SLICE)/synth/sf_slice.v scripts/eco_patch.py tools/eco_equiv.py) $(SLICE_ECO_INPUTS),\
    ECO_NETLIST=$(ECO_SLICE)/synth/sf_slice.v ECO_EQUIV='$$(ECO_EQUIV)'))
$(eval $(call eco_stage,12_repair,eco,$(ECO_LAYOUT)/11_patch.odb $(SLICE_ECO_INPUTS),ECO_INPUT=11_patch ECO_OUTPUT=12_repair))
$(eval $(call eco_stage,13_fill,fill,$(ECO_LAYOUT)/12_repair.odb $(call stamps,flow/sf_slice/chain.tcl flow/sf_slice/figures.tcl),FILL_INPUT=12_repair FILL_OUTPUT=13_fill))

$(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/13_fill.odb ;

# ============================================================================
# GDS and views of the patched slice
# ============================================================================

$(ECO_GDS): $(ECO_LAYOUT)/final.def $(call stamps,flow/common/stream.py) $(KIT_DIR)/kit.mk
	@mkdir -p $(ECO_LOGS)
	$(KLAYOUT) -zz -rd tech_file=$(SLICE_GDS_TECH) \
	    -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF)" \
	    -rd gds_files="$(KIT_CELL_GDS)" -rd def_file=$< -rd top=sf_slice \
	    -rd black_boxes='$(SLICE_BLACK_BOXES)' -rd out_file=$@ \
	    -r flow/common/stream.py > $(ECO_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep "^stream:" $(ECO_LOGS)/gds.log | tail -3

define eco_corner_view
$(ECO_VIEWS)/sf_slice_$(1).lib $(ECO_VIEWS)/sf_slice_$(1).spef &: $(ECO_FINAL) $(call stamps,flow/sf_slice/views_timing.tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(ECO_LOGS) $(ECO_VIEWS)
	$(eco_layout_env) VIEW_CORNER=$(1) VIEW_STAGE=final \
	    VIEW_LIB=$(ECO_VIEWS)/sf_slice_$(1).lib VIEW_SPEF=$(ECO_VIEWS)/sf_slice_$(1).spef \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_timing.tcl \
	    > $(ECO_LOGS)/views_$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/views_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call eco_corner_view,$(corner))))

$(ECO_VIEWS)/sf_slice.lef $(ECO_VIEWS)/sf_slice.v $(ECO_VIEWS)/sf_slice.sdc &: $(ECO_FINAL) $(call stamps,flow/sf_slice/views_abstract.tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(ECO_LOGS) $(ECO_VIEWS)
	$(eco_layout_env) VIEW_STAGE=final VIEW_LEF=$(ECO_VIEWS)/sf_slice.lef \
	    VIEW_NETLIST=$(ECO_VIEWS)/sf_slice.v VIEW_SDC=$(ECO_VIEWS)/sf_slice.sdc \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_abstract.tcl \
	    > $(ECO_LOGS)/views_abstract.log 2>&1 || { tail -20 $(ECO_LOGS)/views_abstract.log; exit 1; }

$(ECO_VIEWS)/sf_slice_shift.sdc: $(ECO_FINAL) $(SLICE_FLOW) $(SLICE_SDC_ALL) \
    $(call stamps,flow/sf_slice/views_sdc.tcl $(sf_slice_SHIFT_SDC))
	@mkdir -p $(ECO_LOGS) $(ECO_VIEWS)
	$(eco_layout_env) SDC_FILE=$(sf_slice_SHIFT_SDC) VIEW_SDC=$@ \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_sdc.tcl \
	    > $(ECO_LOGS)/views_shift_sdc.log 2>&1 || { tail -20 $(ECO_LOGS)/views_shift_sdc.log; exit 1; }

$(ECO_VIEWS)/sf_slice.gds: $(ECO_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_SLICE)/sf_slice_routed.png: $(ECO_LAYOUT)/final.def $(call stamps,flow/common/image.tcl)
	@mkdir -p $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(OPENROAD) -exit flow/common/image.tcl > $(ECO_LOGS)/image_routed.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/image_routed.log; exit 1; }

# ============================================================================
# The top on the patched slice
# ============================================================================

# The top's netlist, layout, abstract, constraints and bump table are the
# release's. Its GDS takes the patched slice's, and its timing views the
# patched slice's views.
ECO_TOP_GDS := $(ECO_TOP)/final.gds

$(ECO_TOP_GDS): $(TOP_LAYOUT)/final.def $(ECO_GDS) $(ECO_VIEWS)/sf_slice.lef $(call stamps,flow/common/stream.py) $(KIT_DIR)/kit.mk
	@mkdir -p $(ECO_TOP)/logs
	$(KLAYOUT) -zz -rd tech_file=$(TOP_GDS_TECH) \
	    -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(abspath $(ECO_VIEWS)/sf_slice.lef)" \
	    -rd gds_files="$(KIT_CELL_GDS)" -rd block_gds_files="$(abspath $(ECO_GDS))" \
	    -rd def_file=$< -rd top=snoop_filter \
	    -rd black_boxes='$(TOP_BLACK_BOXES)' -rd out_file=$@ \
	    -r flow/common/stream.py > $(ECO_TOP)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@grep "^stream:" $(ECO_TOP)/logs/gds.log | tail -4

define eco_top_corner_view
$(ECO_TOP_VIEWS)/snoop_filter_$(1).lib $(ECO_TOP_VIEWS)/snoop_filter_$(1).spef &: $(TOP_FINAL) $(call stamps,flow/snoop_filter/views_timing.tcl) $(TOP_FLOW) $(TOP_SDC_ALL) $(ECO_VIEWS)/sf_slice_$(1).lib
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP_VIEWS)
	$(top_layout_env) VIEW_CORNER=$(1) SLICE_LIB=$(ECO_VIEWS)/sf_slice_$(1).lib \
	    VIEW_LIB=$(ECO_TOP_VIEWS)/snoop_filter_$(1).lib VIEW_SPEF=$(ECO_TOP_VIEWS)/snoop_filter_$(1).spef \
	    $(LAYPNR) --no-guess --allow $(TOP_VIEW_ALLOW) -exit flow/snoop_filter/views_timing.tcl \
	    > $(ECO_TOP)/logs/views_$(1).log 2>&1 || { tail -20 $(ECO_TOP)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call eco_top_corner_view,$(corner))))

$(ECO_TOP_VIEWS)/snoop_filter.gds: $(ECO_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-source eco-synth eco-route eco-gds eco-views eco-image eco-slice-handoff eco-top-handoff
eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_SLICE)/synth/sf_slice.v
eco-route: $(ECO_FINAL)
eco-gds: $(ECO_GDS)
eco-views: $(addprefix $(ECO_VIEWS)/sf_slice,.lef .v .sdc _shift.sdc .gds \
    $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))
eco-image: $(ECO_SLICE)/sf_slice_routed.png
eco-slice-handoff: eco-route eco-gds eco-views eco-image
eco-top-handoff: $(ECO_TOP_GDS) $(ECO_TOP_VIEWS)/snoop_filter.gds \
    $(foreach corner,ss tt ff,$(ECO_TOP_VIEWS)/snoop_filter_$(corner).lib)
