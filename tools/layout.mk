# ============================================================================
# layout.mk  Slice layout with laypnr, GDS with KLayout
# ============================================================================

# Expects BUILD, KIT_DIR and THREADS from the Makefile. Each stage reads the
# database of the one before and writes its own .odb and .def.

LAYPNR   ?= laypnr
OPENROAD ?= openroad

# --no-guess stops a stage at any constraint that matches nothing and any
# other dropped input. Four messages of the kit are let through: each corner
# reads the same typical macro views (STA-1140), the fast library's XOR cells
# lack an arc group of the slow one (STA-1122), commands without a scene
# take the first of the two corners (STA-1556), and the router leaves the
# metal density rules of M5 and Pad to a fill step that the slice does not
# have (DRT-9890), as sign-off leaves density out unless it is asked for.
LAYPNR_ALLOW ?= STA-1140,STA-1122,STA-1556,DRT-9890
LAYPNR_RUN    = $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) --run-record $(1).json -exit

sf_slice_LAYOUT_SDC ?= constraints/sf_slice.func.sdc
sf_slice_NETLIST    ?= $(BUILD)/sf_slice/synth/sf_slice.v

SLICE_LAYOUT  ?= $(BUILD)/sf_slice/layout
SLICE_LOGS    := $(SLICE_LAYOUT)/logs
SLICE_FLOW    := $(call stamps,flow/sf_slice/settings.tcl flow/common/kit.tcl flow/common/stage.tcl \
                 tools/layout_checks.tcl $(KIT_DIR)/kit.tcl)
SLICE_SDC_ALL := $(call stamps,$(sf_slice_LAYOUT_SDC) flow/sf_slice/flow.sdc $(wildcard constraints/derates.sdc \
                 constraints/drivers.sdc constraints/sf_slice.budget.tcl))

slice_layout_env = KIT_DIR=$(KIT_DIR) SYNTH_NETLIST=$(sf_slice_NETLIST) \
    SDC_FILE=$(sf_slice_LAYOUT_SDC) RESULTS_DIR=$(SLICE_LAYOUT) \
    REPORTS_DIR=$(SLICE_LAYOUT)/reports STAGE_CHECKS=tools/layout_checks.tcl

# The ECO on the routed slice times both sign-off modes
SLICE_ECO_INPUTS := $(call stamps,flow/common/eco.tcl flow/sf_slice/figures.tcl constraints/sf_slice.shift.sdc)

# One stage: $(1) its database name, $(2) its script, $(3) its input
define slice_stage
$(SLICE_LAYOUT)/$(1).odb $(SLICE_LAYOUT)/$(1).def &: $(3) $(call stamps,flow/sf_slice/$(2).tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(SLICE_LOGS)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$(slice_layout_env) $(call LAYPNR_RUN,$(SLICE_LOGS)/$(1)) flow/sf_slice/$(2).tcl \
	    > $(SLICE_LOGS)/$(1).log 2>&1 || { tail -20 $(SLICE_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(SLICE_LOGS)/times.txt
endef

$(eval $(call slice_stage,1_floorplan,floorplan,$(sf_slice_NETLIST)))
$(eval $(call slice_stage,2_scan,scan_swap,$(SLICE_LAYOUT)/1_floorplan.odb))
$(eval $(call slice_stage,3_pdn,pdn,$(SLICE_LAYOUT)/2_scan.odb))
$(eval $(call slice_stage,4_pins,pins,$(SLICE_LAYOUT)/3_pdn.odb $(call stamps,flow/common/pin_table.tcl signoff/sf_slice.pins.csv)))
$(eval $(call slice_stage,5_place,place,$(SLICE_LAYOUT)/4_pins.odb $(call stamps,flow/common/spares.tcl)))
$(eval $(call slice_stage,6_stitch,stitch,$(SLICE_LAYOUT)/5_place.odb $(call stamps,flow/sf_slice/chain.tcl flow/sf_slice/figures.tcl)))
$(eval $(call slice_stage,7_cts,cts,$(SLICE_LAYOUT)/6_stitch.odb $(call stamps,flow/sf_slice/figures.tcl)))
$(eval $(call slice_stage,8_grt,grt,$(SLICE_LAYOUT)/7_cts.odb $(call stamps,flow/sf_slice/figures.tcl)))
$(eval $(call slice_stage,9_route,route,$(SLICE_LAYOUT)/8_grt.odb $(call stamps,flow/sf_slice/figures.tcl)))
$(eval $(call slice_stage,10_eco,eco,$(SLICE_LAYOUT)/9_route.odb $(SLICE_ECO_INPUTS)))
$(eval $(call slice_stage,11_fill,fill,$(SLICE_LAYOUT)/10_eco.odb $(call stamps,flow/sf_slice/chain.tcl flow/sf_slice/figures.tcl)))

# Netlists for the equivalence check: placed, stitched and final
$(SLICE_LAYOUT)/5_place.v: $(SLICE_LAYOUT)/5_place.odb ;
$(SLICE_LAYOUT)/6_stitch.v: $(SLICE_LAYOUT)/6_stitch.odb ;
$(SLICE_LAYOUT)/final.odb $(SLICE_LAYOUT)/final.def $(SLICE_LAYOUT)/final.v: $(SLICE_LAYOUT)/11_fill.odb ;

# Reports of the placed slice, timing at the slow corner
$(SLICE_LAYOUT)/reports/5_place_summary.txt: $(SLICE_LAYOUT)/5_place.odb $(call stamps,flow/sf_slice/report.tcl) $(SLICE_FLOW)
	@mkdir -p $(SLICE_LOGS)
	$(slice_layout_env) $(LAYPNR) -exit flow/sf_slice/report.tcl \
	    > $(SLICE_LOGS)/report.log 2>&1 || { tail -20 $(SLICE_LOGS)/report.log; exit 1; }
	@cat $@

# Picture of the placed slice
$(SLICE_LAYOUT)/sf_slice_placed.png: $(SLICE_LAYOUT)/5_place.def $(call stamps,flow/common/image.tcl)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(OPENROAD) -exit flow/common/image.tcl > $(SLICE_LOGS)/image.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/image.log; exit 1; }

# Floorplan and scan targets held against the placed slice
slice-check: $(SLICE_LAYOUT)/5_place.def $(SLICE_LAYOUT)/1_floorplan.def
	tclsh scripts/check_floorplan.tcl $(SLICE_LAYOUT)/1_floorplan.def $(SLICE_LAYOUT)/5_place.def

.PHONY: slice-floorplan slice-place slice-report slice-image slice-check slice-layout
slice-floorplan: $(SLICE_LAYOUT)/1_floorplan.odb
slice-place: $(SLICE_LAYOUT)/5_place.odb
slice-report: $(SLICE_LAYOUT)/reports/5_place_summary.txt
slice-image: $(SLICE_LAYOUT)/sf_slice_placed.png
slice-layout: slice-report slice-image slice-check

# ============================================================================
# GDS, hand-off views and picture of the routed slice
# ============================================================================

KLAYOUT ?= klayout

SLICE_VIEWS := $(BUILD)/sf_slice/views
SLICE_GDS   := $(BUILD)/sf_slice/final.gds
SLICE_FINAL := $(SLICE_LAYOUT)/final.odb $(SLICE_LAYOUT)/final.def

# The platform's layer map, and the SRAM macros, which have no layout in
# the kit, as black boxes
SLICE_GDS_TECH    ?= $(KIT_PLATFORM)/KLayout/asap7.lyt
SLICE_BLACK_BOXES ?= fake.*

$(SLICE_GDS): $(SLICE_LAYOUT)/final.def $(call stamps,flow/common/stream.py) $(KIT_DIR)/kit.mk
	@mkdir -p $(SLICE_LOGS)
	$(KLAYOUT) -zz -rd tech_file=$(SLICE_GDS_TECH) \
	    -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF)" \
	    -rd gds_files="$(KIT_CELL_GDS)" -rd def_file=$< -rd top=sf_slice \
	    -rd black_boxes='$(SLICE_BLACK_BOXES)' -rd out_file=$@ \
	    -r flow/common/stream.py > $(SLICE_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/gds.log; exit 1; }
	@grep "^stream:" $(SLICE_LOGS)/gds.log | tail -3

# One timing view and SPEF for each corner, each in a session of its own
define slice_corner_view
$(SLICE_VIEWS)/sf_slice_$(1).lib $(SLICE_VIEWS)/sf_slice_$(1).spef &: $(SLICE_FINAL) $(call stamps,flow/sf_slice/views_timing.tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	$(slice_layout_env) VIEW_CORNER=$(1) VIEW_STAGE=final \
	    VIEW_LIB=$(SLICE_VIEWS)/sf_slice_$(1).lib VIEW_SPEF=$(SLICE_VIEWS)/sf_slice_$(1).spef \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_timing.tcl \
	    > $(SLICE_LOGS)/views_$(1).log 2>&1 || { tail -20 $(SLICE_LOGS)/views_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call slice_corner_view,$(corner))))

$(SLICE_VIEWS)/sf_slice.lef $(SLICE_VIEWS)/sf_slice.v $(SLICE_VIEWS)/sf_slice.sdc &: $(SLICE_FINAL) $(call stamps,flow/sf_slice/views_abstract.tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	$(slice_layout_env) VIEW_STAGE=final VIEW_LEF=$(SLICE_VIEWS)/sf_slice.lef \
	    VIEW_NETLIST=$(SLICE_VIEWS)/sf_slice.v VIEW_SDC=$(SLICE_VIEWS)/sf_slice.sdc \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_abstract.tcl \
	    > $(SLICE_LOGS)/views_abstract.log 2>&1 || { tail -20 $(SLICE_LOGS)/views_abstract.log; exit 1; }

# Constraints of the shift mode as the routed tree resolves them. The
# functional mode's are written with the abstract, as sf_slice.sdc.
sf_slice_SHIFT_SDC ?= constraints/sf_slice.shift.sdc

$(SLICE_VIEWS)/sf_slice_shift.sdc: $(SLICE_FINAL) $(SLICE_FLOW) $(SLICE_SDC_ALL) \
    $(call stamps,flow/sf_slice/views_sdc.tcl $(sf_slice_SHIFT_SDC))
	@mkdir -p $(SLICE_LOGS) $(SLICE_VIEWS)
	$(slice_layout_env) SDC_FILE=$(sf_slice_SHIFT_SDC) VIEW_SDC=$@ \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_sdc.tcl \
	    > $(SLICE_LOGS)/views_shift_sdc.log 2>&1 || { tail -20 $(SLICE_LOGS)/views_shift_sdc.log; exit 1; }

# Early views of the placed slice, on estimated wires and ideal clocks, for
# the top's flow before the slice is routed
define slice_placed_view
$(SLICE_LAYOUT)/sf_slice_$(1).lib: $(SLICE_LAYOUT)/5_place.odb $(call stamps,flow/sf_slice/views_timing.tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(SLICE_LOGS)
	$(slice_layout_env) VIEW_CORNER=$(2) VIEW_STAGE=5_place VIEW_LIB=$$@ \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_timing.tcl \
	    > $(SLICE_LOGS)/views_placed_$(1).log 2>&1 || { tail -20 $(SLICE_LOGS)/views_placed_$(1).log; exit 1; }
endef
$(eval $(call slice_placed_view,slow,ss))
$(eval $(call slice_placed_view,fast,ff))

$(SLICE_LAYOUT)/sf_slice.lef: $(SLICE_LAYOUT)/5_place.odb $(call stamps,flow/sf_slice/views_abstract.tcl) $(SLICE_FLOW) $(SLICE_SDC_ALL)
	@mkdir -p $(SLICE_LOGS)
	$(slice_layout_env) VIEW_STAGE=5_place VIEW_LEF=$@ \
	    $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) -exit flow/sf_slice/views_abstract.tcl \
	    > $(SLICE_LOGS)/views_placed_lef.log 2>&1 || { tail -20 $(SLICE_LOGS)/views_placed_lef.log; exit 1; }

$(SLICE_VIEWS)/sf_slice.gds: $(SLICE_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Picture of the routed slice
$(BUILD)/sf_slice/sf_slice_routed.png: $(SLICE_LAYOUT)/final.def $(call stamps,flow/common/image.tcl)
	@mkdir -p $(SLICE_LOGS)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(OPENROAD) -exit flow/common/image.tcl > $(SLICE_LOGS)/image_routed.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/image_routed.log; exit 1; }

.PHONY: slice-route slice-gds slice-views slice-views-placed slice-image-routed slice-handoff
slice-route: $(SLICE_FINAL)
slice-gds: $(SLICE_GDS)
slice-views: $(addprefix $(SLICE_VIEWS)/sf_slice,.lef .v .sdc _shift.sdc .gds \
    $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))
slice-views-placed: $(addprefix $(SLICE_LAYOUT)/sf_slice,.lef _slow.lib _fast.lib)
slice-image-routed: $(BUILD)/sf_slice/sf_slice_routed.png
slice-handoff: slice-route slice-gds slice-views slice-image-routed
