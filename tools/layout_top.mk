# ============================================================================
# layout_top.mk  Top layout stages with laypnr, pictures with OpenROAD
# ============================================================================

# Expects BUILD, KIT_DIR and THREADS from the Makefile. Each stage reads the
# database of the one before and writes its own .odb and .def.

LAYPNR   ?= laypnr
OPENROAD ?= openroad

# --no-guess stops a stage at any constraint that matches nothing and any
# other dropped input. Beyond the slice flow's three kit messages, two come
# from the slice's timing view: its tied-low outputs and idle scan pins have
# no arcs (STA-9716), and the slice number tied at each cfg_slice_id is not
# followed into the model (STA-3793). TOP_LAYOUT_ALLOW_EXTRA adds codes for
# one run.
comma := ,
TOP_LAYOUT_ALLOW       ?= STA-1140,STA-1122,STA-1556,STA-9716,STA-3793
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
TOP_FLOW    := flow/snoop_filter/settings.tcl flow/snoop_filter/views.tcl \
               flow/common/kit.tcl flow/common/stage.tcl $(KIT_DIR)/kit.tcl
TOP_VIEWS   := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)
TOP_SDC_ALL := $(snoop_filter_LAYOUT_SDC) $(wildcard constraints/derates.sdc constraints/drivers.sdc)

top_layout_env = KIT_DIR=$(KIT_DIR) SYNTH_NETLIST=$(snoop_filter_NETLIST) \
    SDC_FILE=$(snoop_filter_LAYOUT_SDC) RESULTS_DIR=$(TOP_LAYOUT) \
    REPORTS_DIR=$(TOP_LAYOUT)/reports STAGE_CHECKS=$(TOP_STAGE_CHECKS) \
    SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
    SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST)

# One stage: $(1) its database name, $(2) its script, $(3) its input
define top_stage
$(TOP_LAYOUT)/$(1).odb $(TOP_LAYOUT)/$(1).def &: $(3) flow/snoop_filter/$(2).tcl $(TOP_FLOW) $(TOP_VIEWS) $(TOP_SDC_ALL)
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
$(eval $(call top_stage,4_pins,pins,$(TOP_LAYOUT)/3_pdn.odb))
$(eval $(call top_stage,5_place,place,$(TOP_LAYOUT)/4_pins.odb))

# Reports of the placed top, timing at the slow corner
$(TOP_LAYOUT)/reports/5_place_summary.txt: $(TOP_LAYOUT)/5_place.odb flow/snoop_filter/report.tcl
	@mkdir -p $(TOP_LOGS)
	$(top_layout_env) $(LAYPNR) -exit flow/snoop_filter/report.tcl \
	    > $(TOP_LOGS)/report.log 2>&1 || { tail -20 $(TOP_LOGS)/report.log; exit 1; }
	@cat $@

# Picture of the placed top
$(BUILD)/snoop_filter/snoop_filter_placed.png: $(TOP_LAYOUT)/5_place.def flow/snoop_filter/image.tcl $(TOP_SLICE_LEF)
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
