# ----------------------------------------------------------------------------
# Makefile
# Build, layout and checks of the txe level
# ----------------------------------------------------------------------------

include tools/tools.mk

PYTHON    ?= python3
OPENROAD  ?= openroad
SHA       ?= sha256sum

FLOW_DIR   = flow
FLOW_SETUP = $(FLOW_DIR)/config.tcl $(FLOW_DIR)/common.tcl $(SDC_FILES)
LAYOUT_ENV = TXE_BUILD=$(BUILD_DIR) TXE_NETLIST=$(SYNTH_NET) TXE_SDC=$(SDC_FILES) SIGNOFF_MODE=flow

.DEFAULT_GOAL := layout
.PHONY: floorplan place layout check-floorplan picture

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs changes. Its stamp
# holds the hashes of the previous stage's database, its own script, the
# settings and the constraints, and is rewritten only when one of them differs.
define stage_stamp
$(BUILD_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD_DIR)
	@$(SHA) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_stamp,1_floorplan,$(SYNTH_NET) $(FLOW_SETUP) $(FLOW_DIR)/floorplan.tcl))
$(eval $(call stage_stamp,2_scan_swap,$(BUILD_DIR)/1_floorplan.odb $(FLOW_SETUP) $(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stage_stamp,3_pdn,$(BUILD_DIR)/2_scan_swap.odb $(FLOW_SETUP) $(FLOW_DIR)/pdn.tcl))
$(eval $(call stage_stamp,4_place,$(BUILD_DIR)/3_pdn.odb $(FLOW_SETUP) $(FLOW_DIR)/place.tcl))
$(eval $(call stage_stamp,5_scan_stitch,$(BUILD_DIR)/4_place.odb $(FLOW_SETUP) $(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call stage_stamp,6_place_detail,$(BUILD_DIR)/5_scan_stitch.odb $(FLOW_SETUP) $(FLOW_DIR)/place_detail.tcl))
$(eval $(call stage_stamp,place_func,$(BUILD_DIR)/6_place_detail.odb $(FLOW_SETUP) $(FLOW_DIR)/report_place.tcl))
$(eval $(call stage_stamp,place_picture,$(BUILD_DIR)/place.def $(FLOW_DIR)/config.tcl $(FLOW_DIR)/picture.tcl))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
define layout_stage
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).inputs
	$(LAYOUT_ENV) $(PNR) $(FLOW_DIR)/$(2).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@grep -h '^STAGE\|^FLOORPLAN\|^SCAN_\|^PLACE' $(BUILD_DIR)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_scan_swap,scan_swap))
$(eval $(call layout_stage,3_pdn,pdn))
$(eval $(call layout_stage,4_place,place))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch))
$(eval $(call layout_stage,6_place_detail,place_detail))

$(BUILD_DIR)/2_scan_swap.def: $(BUILD_DIR)/2_scan_swap.odb
$(BUILD_DIR)/place.def: $(BUILD_DIR)/6_place_detail.odb

# Functional timing of the placement, since the flow's own repairs run in the flow mode
$(BUILD_DIR)/place_func.rpt: $(BUILD_DIR)/place_func.inputs
	TXE_BUILD=$(BUILD_DIR) TXE_SDC=$(SDC_FILES) SIGNOFF_MODE=func \
	    $(PNR) $(FLOW_DIR)/report_place.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -h '^REPORT\|GRT-9010' $@.log | tee $@

floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/place.def $(BUILD_DIR)/place_func.rpt
layout: place

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/place.def $(BUILD_DIR)/2_scan_swap.def
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/config.tcl \
	    --start $(BUILD_DIR)/2_scan_swap.def $(BUILD_DIR)/place.def

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place_picture.inputs
	TXE_DEF=$(BUILD_DIR)/place.def TXE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

picture: $(BUILD_DIR)/place.png
