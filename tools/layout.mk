# ============================================================================
# layout.mk  Slice layout stages with laypnr, pictures with OpenROAD
# ============================================================================

# Expects BUILD, KIT_DIR and THREADS from the Makefile. Each stage reads the
# database of the one before and writes its own .odb and .def.

LAYPNR   ?= laypnr
OPENROAD ?= openroad

# --no-guess stops a stage at any constraint that matches nothing and any
# other dropped input. Three messages of the kit are let through: each corner
# reads the same typical macro views (STA-1140), the fast library's XOR cells
# lack an arc group of the slow one (STA-1122), and commands without a scene
# take the first of the two corners (STA-1556).
LAYPNR_ALLOW ?= STA-1140,STA-1122,STA-1556
LAYPNR_RUN    = $(LAYPNR) --no-guess --allow $(LAYPNR_ALLOW) --run-record $(1).json -exit

sf_slice_LAYOUT_SDC ?= constraints/sf_slice.func.sdc
sf_slice_NETLIST    ?= $(BUILD)/sf_slice/synth/sf_slice.v

SLICE_LAYOUT  := $(BUILD)/sf_slice/layout
SLICE_LOGS    := $(SLICE_LAYOUT)/logs
SLICE_FLOW    := flow/sf_slice/settings.tcl flow/common/kit.tcl flow/common/stage.tcl \
                 tools/layout_checks.tcl $(KIT_DIR)/kit.tcl
SLICE_SDC_ALL := $(sf_slice_LAYOUT_SDC) $(wildcard constraints/derates.sdc \
                 constraints/drivers.sdc constraints/sf_slice.budget.tcl)

slice_layout_env = KIT_DIR=$(KIT_DIR) SYNTH_NETLIST=$(sf_slice_NETLIST) \
    SDC_FILE=$(sf_slice_LAYOUT_SDC) RESULTS_DIR=$(SLICE_LAYOUT) \
    REPORTS_DIR=$(SLICE_LAYOUT)/reports STAGE_CHECKS=tools/layout_checks.tcl

# One stage: $(1) its database name, $(2) its script, $(3) its input
define slice_stage
$(SLICE_LAYOUT)/$(1).odb $(SLICE_LAYOUT)/$(1).def &: $(3) flow/sf_slice/$(2).tcl $(SLICE_FLOW) $(SLICE_SDC_ALL)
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
$(eval $(call slice_stage,4_pins,pins,$(SLICE_LAYOUT)/3_pdn.odb))
$(eval $(call slice_stage,5_place,place,$(SLICE_LAYOUT)/4_pins.odb))

# Netlist of the placed slice, for the equivalence check
$(SLICE_LAYOUT)/5_place.v: $(SLICE_LAYOUT)/5_place.odb ;

# Reports of the placed slice, timing at the slow corner
$(SLICE_LAYOUT)/reports/5_place_summary.txt: $(SLICE_LAYOUT)/5_place.odb flow/sf_slice/report.tcl $(SLICE_FLOW)
	@mkdir -p $(SLICE_LOGS)
	$(slice_layout_env) $(LAYPNR) -exit flow/sf_slice/report.tcl \
	    > $(SLICE_LOGS)/report.log 2>&1 || { tail -20 $(SLICE_LOGS)/report.log; exit 1; }
	@cat $@

# Picture of the placed slice
$(SLICE_LAYOUT)/sf_slice_placed.png: $(SLICE_LAYOUT)/5_place.def flow/common/image.tcl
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
