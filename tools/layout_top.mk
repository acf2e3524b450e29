# ============================================================================
# layout_top.mk  Top layout with laypnr, GDS with KLayout, pictures with OpenROAD
# ============================================================================

# Expects BUILD, KIT_DIR and THREADS from the Makefile. Each stage reads the
# database of the one before and writes its own .odb and .def.

LAYPNR   ?= laypnr
OPENROAD ?= openroad

# --no-guess stops a stage at any constraint that matches nothing and any
# other dropped input. Beyond the slice flow's four kit messages, two come
# from the slice's timing view: its tied-low outputs and idle scan pins have
# no arcs (STA-9716), and the slice number tied at each cfg_slice_id is not
# followed into the model (STA-3793). TOP_LAYOUT_ALLOW_EXTRA adds codes for
# one run.
comma := ,
TOP_LAYOUT_ALLOW       ?= STA-1140,STA-1122,STA-1556,STA-9716,STA-3793,DRT-9890
TOP_LAYOUT_ALLOW_EXTRA ?=
TOP_LAYOUT_ALLOW_ALL    = $(TOP_LAYOUT_ALLOW)$(if $(TOP_LAYOUT_ALLOW_EXTRA),$(comma)$(TOP_LAYOUT_ALLOW_EXTRA))
TOP_LAYPNR_RUN          = $(LAYPNR) --no-guess --allow $(TOP_LAYOUT_ALLOW_ALL) --run-record $(1).json -exit
TOP_STAGE_CHECKS       ?= tools/layout_checks.tcl

snoop_filter_LAYOUT_SDC ?= constraints/snoop_filter.func.sdc
snoop_filter_NETLIST    ?= $(BUILD)/snoop_filter/synth/snoop_filter.v

# Abstract and timing views of the placed slice
TOP_SLICE_LEF      ?= $(BUILD)/sf_slice/views/sf_slice.lef
TOP_SLICE_LIB_SLOW ?= $(BUILD)/sf_slice/views/sf_slice_ss.lib
TOP_SLICE_LIB_FAST ?= $(BUILD)/sf_slice/views/sf_slice_ff.lib

TOP_LAYOUT  := $(BUILD)/snoop_filter/layout
TOP_LOGS    := $(TOP_LAYOUT)/logs
TOP_FLOW    := $(call stamps,flow/snoop_filter/settings.tcl flow/snoop_filter/views.tcl \
               flow/common/kit.tcl flow/common/stage.tcl $(KIT_DIR)/kit.tcl)
TOP_VIEWS   := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
TOP_SDC_ALL := $(call stamps,$(snoop_filter_LAYOUT_SDC) $(wildcard constraints/derates.sdc constraints/drivers.sdc))
TOP_BACK_END := $(call stamps,flow/snoop_filter/flow.sdc flow/snoop_filter/unread_inputs.sdc flow/snoop_filter/chain.tcl \
                flow/snoop_filter/figures.tcl tools/layout_top_settings.tcl)

# The ECO on the routed top times both sign-off modes
TOP_ECO_INPUTS := $(call stamps,flow/common/eco.tcl constraints/snoop_filter.shift.sdc)

top_layout_env = KIT_DIR=$(KIT_DIR) SYNTH_NETLIST=$(snoop_filter_NETLIST) \
    SDC_FILE=$(snoop_filter_LAYOUT_SDC) RESULTS_DIR=$(TOP_LAYOUT) \
    REPORTS_DIR=$(TOP_LAYOUT)/reports STAGE_CHECKS=$(TOP_STAGE_CHECKS) \
    SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
    SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) TOOL_SETTINGS=tools/layout_top_settings.tcl

# One stage: $(1) its database name, $(2) its script, $(3) its input
define top_stage
$(TOP_LAYOUT)/$(1).odb $(TOP_LAYOUT)/$(1).def &: $(3) $(call stamps,flow/snoop_filter/$(2).tcl) $(TOP_FLOW) $(TOP_VIEWS) $(TOP_SDC_ALL)
	@mkdir -p $(TOP_LOGS)
	@echo "top layout: $(1)"
	@start=$$$$(date +%s); \
	$(top_layout_env) $(call TOP_LAYPNR_RUN,$(TOP_LOGS)/$(1)) flow/snoop_filter/$(2).tcl \
	    > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TOP_LOGS)/times.txt
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(snoop_filter_NETLIST)))
$(eval $(call top_stage,2_scan,scan_swap,$(TOP_LAYOUT)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn,pdn,$(TOP_LAYOUT)/2_scan.odb))
$(eval $(call top_stage,4_pins,pins,$(TOP_LAYOUT)/3_pdn.odb $(call stamps,flow/common/pin_table.tcl signoff/snoop_filter.pins.csv)))
$(eval $(call top_stage,5_place,place,$(TOP_LAYOUT)/4_pins.odb $(call stamps,flow/common/spares.tcl)))
$(eval $(call top_stage,6_stitch,stitch,$(TOP_LAYOUT)/5_place.odb $(TOP_BACK_END)))
$(eval $(call top_stage,7_cts,cts,$(TOP_LAYOUT)/6_stitch.odb $(TOP_BACK_END)))
$(eval $(call top_stage,8_grt,grt,$(TOP_LAYOUT)/7_cts.odb $(TOP_BACK_END)))
$(eval $(call top_stage,9_route,route,$(TOP_LAYOUT)/8_grt.odb $(TOP_BACK_END)))
$(eval $(call top_stage,10_eco,eco,$(TOP_LAYOUT)/9_route.odb $(TOP_BACK_END) $(TOP_ECO_INPUTS)))
$(eval $(call top_stage,11_fill,fill,$(TOP_LAYOUT)/10_eco.odb $(TOP_BACK_END)))

# Netlists for the equivalence check: stitched and final
$(TOP_LAYOUT)/6_stitch.v: $(TOP_LAYOUT)/6_stitch.odb ;
$(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/11_fill.odb ;

# Reports of the placed top, timing at the slow corner
$(TOP_LAYOUT)/reports/5_place_summary.txt: $(TOP_LAYOUT)/5_place.odb $(call stamps,flow/snoop_filter/report.tcl)
	@mkdir -p $(TOP_LOGS)
	$(top_layout_env) $(LAYPNR) -exit flow/snoop_filter/report.tcl \
	    > $(TOP_LOGS)/report.log 2>&1 || { tail -20 $(TOP_LOGS)/report.log; exit 1; }
	@cat $@

# Picture of the placed top
$(BUILD)/snoop_filter/snoop_filter_placed.png: $(TOP_LAYOUT)/5_place.def $(call stamps,flow/snoop_filter/image.tcl) $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) SLICE_LEF=$(TOP_SLICE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(OPENROAD) -exit flow/snoop_filter/image.tcl > $(TOP_LOGS)/image.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/image.log; exit 1; }

# Floorplan targets held against the placed top
top-check: $(TOP_LAYOUT)/5_place.def
	tclsh scripts/check_top_floorplan.tcl $(TOP_LAYOUT)/5_place.def $(TOP_SLICE_LEF)

.PHONY: top-floorplan top-place top-report top-image top-check top-layout
top-floorplan: $(TOP_LAYOUT)/1_floorplan.odb
top-place: $(TOP_LAYOUT)/5_place.odb
top-report: $(TOP_LAYOUT)/reports/5_place_summary.txt
top-image: $(BUILD)/snoop_filter/snoop_filter_placed.png
top-layout: top-report top-image top-check

# ============================================================================
# Back end: scan chains, clock trees, routing, GDS and hand-off views
# ============================================================================

KLAYOUT ?= klayout

TOP_VIEWS_DIR := $(BUILD)/snoop_filter/views
TOP_GDS       := $(BUILD)/snoop_filter/final.gds
TOP_FINAL     := $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.def
TOP_SLICE_GDS ?= $(BUILD)/sf_slice/final.gds

# The slice comes whole from its own GDS, and the SRAM macros inside it,
# which have no layout in the kit, stay black boxes.
TOP_GDS_TECH    ?= $(KIT_PLATFORM)/KLayout/asap7.lyt
TOP_BLACK_BOXES ?= fake.*

$(TOP_GDS): $(TOP_LAYOUT)/final.def $(TOP_SLICE_GDS) $(TOP_SLICE_LEF) $(call stamps,flow/common/stream.py) $(KIT_DIR)/kit.mk
	@mkdir -p $(TOP_LOGS)
	$(KLAYOUT) -zz -rd tech_file=$(TOP_GDS_TECH) \
	    -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(abspath $(TOP_SLICE_LEF))" \
	    -rd gds_files="$(KIT_CELL_GDS)" -rd block_gds_files="$(abspath $(TOP_SLICE_GDS))" \
	    -rd def_file=$< -rd top=snoop_filter \
	    -rd black_boxes='$(TOP_BLACK_BOXES)' -rd out_file=$@ \
	    -r flow/common/stream.py > $(TOP_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@grep "^stream:" $(TOP_LOGS)/gds.log | tail -4

# One timing view and SPEF for each corner, each in a session of its own,
# on the slice's view of the same corner. The model leaves out the bounds
# between clk_reg and clk_mesh (LPN-0006), which lie inside the top: every
# port meets registers of its own clock alone.
TOP_VIEW_ALLOW := $(TOP_LAYOUT_ALLOW_ALL),LPN-0006

define top_corner_view
$(TOP_VIEWS_DIR)/snoop_filter_$(1).lib $(TOP_VIEWS_DIR)/snoop_filter_$(1).spef &: $(TOP_FINAL) $(call stamps,flow/snoop_filter/views_timing.tcl) $(TOP_FLOW) $(TOP_SDC_ALL) $(BUILD)/sf_slice/views/sf_slice_$(1).lib
	@mkdir -p $(TOP_LOGS) $(TOP_VIEWS_DIR)
	$(top_layout_env) VIEW_CORNER=$(1) SLICE_LIB=$(BUILD)/sf_slice/views/sf_slice_$(1).lib \
	    VIEW_LIB=$(TOP_VIEWS_DIR)/snoop_filter_$(1).lib VIEW_SPEF=$(TOP_VIEWS_DIR)/snoop_filter_$(1).spef \
	    $(LAYPNR) --no-guess --allow $(TOP_VIEW_ALLOW) -exit flow/snoop_filter/views_timing.tcl \
	    > $(TOP_LOGS)/views_$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/views_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call top_corner_view,$(corner))))

$(TOP_VIEWS_DIR)/snoop_filter.lef $(TOP_VIEWS_DIR)/snoop_filter.v $(TOP_VIEWS_DIR)/snoop_filter.sdc &: $(TOP_FINAL) $(call stamps,flow/snoop_filter/views_abstract.tcl) $(TOP_FLOW) $(TOP_SDC_ALL)
	@mkdir -p $(TOP_LOGS) $(TOP_VIEWS_DIR)
	$(top_layout_env) VIEW_LEF=$(TOP_VIEWS_DIR)/snoop_filter.lef \
	    VIEW_NETLIST=$(TOP_VIEWS_DIR)/snoop_filter.v VIEW_SDC=$(TOP_VIEWS_DIR)/snoop_filter.sdc \
	    $(LAYPNR) --no-guess --allow $(TOP_LAYOUT_ALLOW_ALL) -exit flow/snoop_filter/views_abstract.tcl \
	    > $(TOP_LOGS)/views_abstract.log 2>&1 || { tail -20 $(TOP_LOGS)/views_abstract.log; exit 1; }

# Constraints of the shift mode as the routed trees resolve them. The
# functional mode's are written with the abstract, as snoop_filter.sdc.
snoop_filter_SHIFT_SDC ?= constraints/snoop_filter.shift.sdc

$(TOP_VIEWS_DIR)/snoop_filter_shift.sdc: $(TOP_FINAL) $(TOP_FLOW) $(TOP_SDC_ALL) \
    $(call stamps,flow/snoop_filter/views_sdc.tcl $(snoop_filter_SHIFT_SDC) flow/snoop_filter/unread_inputs.sdc)
	@mkdir -p $(TOP_LOGS) $(TOP_VIEWS_DIR)
	$(top_layout_env) SDC_FILE=$(snoop_filter_SHIFT_SDC) VIEW_SDC=$@ \
	    $(LAYPNR) --no-guess --allow $(TOP_LAYOUT_ALLOW_ALL) -exit flow/snoop_filter/views_sdc.tcl \
	    > $(TOP_LOGS)/views_shift_sdc.log 2>&1 || { tail -20 $(TOP_LOGS)/views_shift_sdc.log; exit 1; }

$(TOP_VIEWS_DIR)/snoop_filter.gds: $(TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Supply bump feed points on the M9 straps, as the sign-off [power] table
$(TOP_LAYOUT)/bumps.toml: $(TOP_FINAL) $(call stamps,flow/snoop_filter/bumps.tcl) $(TOP_FLOW)
	@mkdir -p $(TOP_LOGS)
	$(top_layout_env) BUMP_FILE=$@ $(LAYPNR) -exit flow/snoop_filter/bumps.tcl \
	    > $(TOP_LOGS)/bumps.log 2>&1 || { tail -20 $(TOP_LOGS)/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP_LOGS)/bumps.log

# The sign-off configuration's own copy of the bump table, rewritten only
# on request because it is committed
.PHONY: top-bumps-file
top-bumps-file: $(TOP_FINAL) flow/snoop_filter/bumps.tcl
	$(top_layout_env) BUMP_FILE=signoff/snoop_filter.bumps.toml $(LAYPNR) -exit flow/snoop_filter/bumps.tcl \
	    > $(TOP_LOGS)/bumps_file.log 2>&1 || { tail -20 $(TOP_LOGS)/bumps_file.log; exit 1; }
	@grep "^bumps:" $(TOP_LOGS)/bumps_file.log

# Picture of the routed top
$(BUILD)/snoop_filter/snoop_filter_routed.png: $(TOP_LAYOUT)/final.def $(call stamps,flow/snoop_filter/image.tcl) $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_LOGS)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) SLICE_LEF=$(TOP_SLICE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(OPENROAD) -exit flow/snoop_filter/image.tcl > $(TOP_LOGS)/image_routed.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/image_routed.log; exit 1; }

.PHONY: top-route top-gds top-views top-bumps top-image-routed top-handoff
top-route: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-views: $(addprefix $(TOP_VIEWS_DIR)/snoop_filter,.lef .v .sdc _shift.sdc .gds \
    $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef))
top-bumps: $(TOP_LAYOUT)/bumps.toml
top-image-routed: $(BUILD)/snoop_filter/snoop_filter_routed.png
top-handoff: top-route top-gds top-views top-bumps top-image-routed
