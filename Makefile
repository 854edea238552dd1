# ----------------------------------------------------------------------------
# Makefile
# Build, layout and checks of the txe level
# ----------------------------------------------------------------------------

include tools/tools.mk

# The sign-off command's SDC helper, read by the constraints outside sign-off
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
export SIGNOFF_SDC_HELPER

PYTHON    ?= python3
OPENROAD  ?= openroad
SHA       ?= sha256sum

# Speed grade: 150 for the 150 MHz part, 166 for the 166.7 MHz grade, whose
# settings in flow/config_166.tcl go over flow/config.tcl
TXE_GRADE ?= 150
export TXE_GRADE

# Part: empty for the seven-lane parts, 6lane for the six-lane derivative,
# whose settings in flow/config_6lane.tcl go over flow/config.tcl. The cell
# name reaches the flow as TXE_TOP.
TXE_PART ?=
export TXE_PART
export TXE_TOP = $(TOP_CELL)

FLOW_DIR     = flow
LAYOUT_HOOKS ?= tools/hooks
FLOW_SETUP   = $(FLOW_DIR)/config.tcl $(FLOW_DIR)/common.tcl $(SDC_FILES) \
               $(sort $(wildcard $(LAYOUT_HOOKS)/*.tcl)) \
               $(if $(filter-out 150,$(TXE_GRADE)),$(FLOW_DIR)/config_$(TXE_GRADE).tcl) \
               $(if $(TXE_PART),$(FLOW_DIR)/config_$(TXE_PART).tcl)
LAYOUT_ENV   = TXE_BUILD=$(BUILD_DIR) TXE_NETLIST=$(SYNTH_NET) TXE_SDC=$(SDC_FILES) \
               TXE_HOOKS=$(LAYOUT_HOOKS) SIGNOFF_MODE=flow

KLAYOUT    ?= klayout
KIT_TECH    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
KIT_LEFS    = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS     = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)

.DEFAULT_GOAL := layout
.PHONY: floorplan place cts route layout gds check-floorplan picture figures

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

$(eval $(call stage_stamp,1_floorplan,$(SYNTH_NET) $(FLOW_SETUP) $(FLOW_DIR)/floorplan.tcl views/eco1/txe_top.lef))
$(eval $(call stage_stamp,2_scan_swap,$(BUILD_DIR)/1_floorplan.odb $(FLOW_SETUP) $(FLOW_DIR)/scan_swap.tcl))
$(eval $(call stage_stamp,3_pdn,$(BUILD_DIR)/2_scan_swap.odb $(FLOW_SETUP) $(FLOW_DIR)/pdn.tcl))
$(eval $(call stage_stamp,4_place,$(BUILD_DIR)/3_pdn.odb $(FLOW_SETUP) $(FLOW_DIR)/place.tcl))
$(eval $(call stage_stamp,5_scan_stitch,$(BUILD_DIR)/4_place.odb $(FLOW_SETUP) $(FLOW_DIR)/scan_stitch.tcl))
$(eval $(call stage_stamp,6_place_detail,$(BUILD_DIR)/5_scan_stitch.odb $(FLOW_SETUP) $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/spares.tcl))
$(eval $(call stage_stamp,place_func,$(BUILD_DIR)/6_place_detail.odb $(FLOW_SETUP) $(FLOW_DIR)/report_place.tcl))
$(eval $(call stage_stamp,place_picture,$(BUILD_DIR)/place.def $(FLOW_DIR)/config.tcl $(FLOW_DIR)/picture.tcl))
$(eval $(call stage_stamp,7_cts,$(BUILD_DIR)/6_place_detail.odb $(FLOW_SETUP) $(FLOW_DIR)/cts.tcl))
$(eval $(call stage_stamp,8_route_global,$(BUILD_DIR)/7_cts.odb $(FLOW_SETUP) $(FLOW_DIR)/route_global.tcl))
$(eval $(call stage_stamp,9_route_detail,$(BUILD_DIR)/8_route_global.odb $(FLOW_SETUP) $(FLOW_DIR)/route_detail.tcl))
$(eval $(call stage_stamp,final,$(BUILD_DIR)/9_route_detail.odb $(FLOW_SETUP) $(FLOW_DIR)/finish.tcl))
$(eval $(call stage_stamp,final_report,$(BUILD_DIR)/final.odb $(FLOW_SETUP) $(FLOW_DIR)/report_final.tcl))
$(eval $(call stage_stamp,final_gds,$(BUILD_DIR)/final.def scripts/write_gds.py))
$(eval $(call stage_stamp,final_picture,$(BUILD_DIR)/final.def $(FLOW_DIR)/config.tcl $(FLOW_DIR)/picture.tcl))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
define layout_stage
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).inputs
	$(LAYOUT_ENV) $(PNR) $(FLOW_DIR)/$(2).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@grep -h '^STAGE\|^FLOORPLAN\|^SCAN_\|^PLACE\|^CTS\|^ROUTE\|^FINISH\|$(PNR_CONGESTION_MESSAGE)' $(BUILD_DIR)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_scan_swap,scan_swap))
$(eval $(call layout_stage,3_pdn,pdn))
$(eval $(call layout_stage,4_place,place))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch))
$(eval $(call layout_stage,6_place_detail,place_detail))
$(eval $(call layout_stage,7_cts,cts))
$(eval $(call layout_stage,8_route_global,route_global))
$(eval $(call layout_stage,9_route_detail,route_detail))
$(eval $(call layout_stage,final,finish))

$(BUILD_DIR)/2_scan_swap.def: $(BUILD_DIR)/2_scan_swap.odb
$(BUILD_DIR)/place.def: $(BUILD_DIR)/6_place_detail.odb

# Functional timing of the placement, since the flow's own repairs run in the flow mode
$(BUILD_DIR)/place_func.rpt: $(BUILD_DIR)/place_func.inputs
	TXE_BUILD=$(BUILD_DIR) TXE_SDC=$(SDC_FILES) TXE_HOOKS=$(LAYOUT_HOOKS) SIGNOFF_MODE=func \
	    $(PNR) $(FLOW_DIR)/report_place.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -h '^REPORT\|$(PNR_CONGESTION_MESSAGE)' $@.log | tee $@

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

# Routed timing in both sign-off modes, on the layout extracted with the kit's rules
$(BUILD_DIR)/final_timing.rpt: $(BUILD_DIR)/final_report.inputs
	for mode in func shift; do \
	    TXE_BUILD=$(BUILD_DIR) TXE_SDC=$(SDC_FILES) TXE_HOOKS=$(LAYOUT_HOOKS) SIGNOFF_MODE=$$mode \
	        $(PNR) $(FLOW_DIR)/report_final.tcl > $(BUILD_DIR)/final_$$mode.log 2>&1 \
	        || { tail -30 $(BUILD_DIR)/final_$$mode.log; exit 1; }; \
	done
	grep -h '^REPORT\|^FINISH\|$(PNR_CONGESTION_MESSAGE)' $(BUILD_DIR)/final.log $(BUILD_DIR)/8_route_global.log \
	    $(BUILD_DIR)/final_func.log $(BUILD_DIR)/final_shift.log | tee $@

floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/place.def $(BUILD_DIR)/place_func.rpt
cts: $(BUILD_DIR)/7_cts.odb
route: $(BUILD_DIR)/9_route_detail.odb
layout: place $(BUILD_DIR)/final.def $(BUILD_DIR)/final_timing.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final_gds.inputs
	$(KLAYOUT) -zz -rd def=$(BUILD_DIR)/final.def -rd gds=$@ -rd tech=$(KIT_TECH) \
	    -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r scripts/write_gds.py \
	    > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@grep -h '^write_gds' $(BUILD_DIR)/gds.log

gds: $(BUILD_DIR)/final.gds

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/place.def $(BUILD_DIR)/2_scan_swap.def $(BUILD_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/config.tcl$(if $(TXE_PART), --settings $(FLOW_DIR)/config_$(TXE_PART).tcl)$(if $(FLOORPLAN_OPTIONS), $(FLOORPLAN_OPTIONS)) \
	    --start $(BUILD_DIR)/2_scan_swap.def --routed $(BUILD_DIR)/final.def $(BUILD_DIR)/place.def

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place_picture.inputs
	TXE_DEF=$(BUILD_DIR)/place.def TXE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/picture.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# The routed picture is wide enough to read the macro pins, the clock trunk
# and the supply straps.
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final_picture.inputs
	TXE_DEF=$(BUILD_DIR)/final.def TXE_PNG=$(abspath $@) TXE_CLOCK=true TXE_GRID=true TXE_WIDTH=2400 \
	    QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/final_picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

picture: $(BUILD_DIR)/place.png $(BUILD_DIR)/final.png

# Layout pictures of the README, copied from both routed layouts
figures: $(BUILD_DIR)/final.png
	$(MAKE) --no-print-directory picture-166
	$(MAKE) --no-print-directory picture-6lane
	cp $(BUILD_DIR)/final.png doc/figures/txe_routed.png
	cp build/txe_166/final.png doc/figures/txe_166_routed.png
	cp build/txe_6lane/final.png doc/figures/txe_6lane_routed.png

# ----------------------------------------------------------------------------
# Vectors, model tests and protocol models
# ----------------------------------------------------------------------------
include model/murphi/model.mk

LANES_BUILT = 7

.PHONY: vectors test-model sources

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases --lanes $(LANES_BUILT)

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Supply feed points for the drop analysis, from the routed straps
sources: $(BUILD_DIR)/final.def
	$(PYTHON) scripts/power_sources.py $(BUILD_DIR)/final.def --out signoff/txe.sources.toml

# ----------------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------------
include scripts/checks/checks.mk
include scripts/docs.mk
include scripts/views.mk
include tools/mutants.mk
include scripts/eco2.mk
include scripts/eco2_faults.mk
include scripts/grade166.mk
include scripts/bench.mk
include scripts/bench6.mk
include scripts/lane6.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_DIR   = build/signoff/txe
POWER_DIR     = build/power

.PHONY: signoff signoff-checks release-runs power-runs check-power-ratio

# The idle and quarter-rate runs repeat the sign-off power analysis with the
# activity of their own bench runs and windows, one after the other to keep
# the memory low beside a sign-off run.
power-runs: layout gds
	status=0; \
	for run in idle quarter; do \
	    $(SIGNOFF) run signoff/txe.toml --only power -D activity=test=$$run -D window=$$run \
	        --out $(POWER_DIR)/$$run -j $(SIGNOFF_JOBS) > $(POWER_DIR)_$$run.log 2>&1 || status=1; \
	done; \
	cat $(POWER_DIR)_idle.log $(POWER_DIR)_quarter.log; exit $$status

# Full-load cell power against its ceiling, and the idle and quarter-rate ratios
check-power-ratio:
	$(PYTHON) scripts/checks/power_ratio.py --full $(POWER_FULL_REPORT) \
	    --idle $(POWER_IDLE_REPORT) --quarter $(POWER_QUARTER_REPORT)

# The 150 MHz part's own checks, after its sign-off run
signoff-checks: layout gds
	status=0; \
	$(MAKE) --no-print-directory power-runs || status=1; \
	$(MAKE) --no-print-directory check-power-ratio || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-views-sdc || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-lef-release || status=1; \
	$(MAKE) --no-print-directory report-sram || status=1; \
	$(MAKE) --no-print-directory check-release-def || status=1; \
	$(MAKE) --no-print-directory check-release-def-fault || status=1; \
	exit $$status

# Release runs of the levels that are signed off, after make signoff has
# written their figures. Each takes a folder of its own, since a run empties
# its folder.
RELEASE_LEVELS ?= txe_6lane txe_166 txe_eco2
RELEASE_DIR    = build/release

release-runs:
	status=0; \
	for level in $(RELEASE_LEVELS); do \
	    $(PYTHON) scripts/mem_watch.py --label "release run of $$level" --log $(MEMORY_LOG) -- \
	        $(SIGNOFF) run signoff/$$level.toml --release \
	        --out $(RELEASE_DIR)/$$level -j $(SIGNOFF_JOBS) > $(RELEASE_DIR)_$$level.log 2>&1 || status=1; \
	    grep '^SIGNOFF ' $(RELEASE_DIR)_$$level.log || echo "FAIL  release run of $$level: no verdict, see $(RELEASE_DIR)_$$level.log"; \
	done; \
	exit $$status

# A full sign-off run peaks at about 25 to 33 GB, so only one runs at a
# time, and the other levels' layouts, views and own checks run beside it
# (run records 15 and 16). The derivative's sign-off and release run come
# first, the other levels' release runs last. Two steps that both reach the 150 MHz part's stage
# stamps (its views, ECO 2's layout, its own checks) never run at once, since
# each make rewrites them. Every step's peak goes to MEMORY_LOG. A step that
# fails, is killed or times out fails the target, and every later step still
# runs.
MEMORY_LOG = build/signoff_memory.log
watch      = $(PYTHON) scripts/mem_watch.py --label '$(1)' --log $(MEMORY_LOG) --
SIDE_LOG   = build/signoff_side

# side_wait: process, log, what
define side_wait
wait $(1) || { status=1; echo "FAIL  $(3), see $(2)"; }; grep -E '^(PASS|FAIL)  |^SIGNOFF ' $(2) || true
endef

signoff: layout gds
	@mkdir -p build $(dir $(RELEASE_DIR))
	@rm -f $(MEMORY_LOG)
	status=0; \
	( grade=0; \
	  $(call watch,layout of txe_166) $(MAKE) --no-print-directory gds-166 || grade=1; \
	  $(call watch,views of txe_166) $(MAKE) --no-print-directory views-166 || grade=1; \
	  exit $$grade ) > $(SIDE_LOG)_1.log 2>&1 & side=$$!; \
	( part=0; \
	  $(call watch,layout of txe_6lane) $(MAKE) --no-print-directory gds-6lane || part=1; \
	  $(call watch,views of txe_6lane) $(MAKE) --no-print-directory views-6lane || part=1; \
	  exit $$part ) > $(SIDE_LOG)_1b.log 2>&1 & part=$$!; \
	$(call watch,views of txe) $(MAKE) --no-print-directory -j2 views || status=1; \
	$(call watch,layout of txe_eco2) $(MAKE) --no-print-directory eco2-layout eco2-gds eco2-src eco2-synth || status=1; \
	$(call side_wait,$$side,$(SIDE_LOG)_1.log,layout and views of txe_166); \
	$(call side_wait,$$part,$(SIDE_LOG)_1b.log,layout and views of txe_6lane); \
	\
	$(call watch,views of txe_eco2) $(MAKE) --no-print-directory views-eco2 > $(SIDE_LOG)_2.log 2>&1 & side=$$!; \
	$(call watch,sign-off of txe_6lane) $(MAKE) --no-print-directory signoff-6lane-run || status=1; \
	$(call side_wait,$$side,$(SIDE_LOG)_2.log,views of txe_eco2); \
	\
	$(call watch,own checks of txe_6lane) $(MAKE) --no-print-directory signoff-6lane-checks > $(SIDE_LOG)_3.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory release-runs RELEASE_LEVELS=txe_6lane || status=1; \
	$(call side_wait,$$side,$(SIDE_LOG)_3.log,own checks of txe_6lane); \
	\
	$(call watch,sign-off of txe) $(SIGNOFF) run signoff/txe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	\
	$(call watch,own checks of txe) $(MAKE) --no-print-directory signoff-checks > $(SIDE_LOG)_4.log 2>&1 & side=$$!; \
	$(call watch,sign-off of txe_166) $(MAKE) --no-print-directory signoff-166-run || status=1; \
	$(call side_wait,$$side,$(SIDE_LOG)_4.log,own checks of txe); \
	\
	$(call watch,own checks of txe_166) $(MAKE) --no-print-directory signoff-166-checks > $(SIDE_LOG)_5.log 2>&1 & side=$$!; \
	$(call watch,sign-off of txe_eco2) $(MAKE) --no-print-directory signoff-eco2-run || status=1; \
	$(call side_wait,$$side,$(SIDE_LOG)_5.log,own checks of txe_166); \
	\
	$(call watch,own checks of txe_eco2) $(MAKE) --no-print-directory signoff-eco2-checks > $(SIDE_LOG)_6.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory release-runs RELEASE_LEVELS="txe_166 txe_eco2" || status=1; \
	$(call side_wait,$$side,$(SIDE_LOG)_6.log,own checks of txe_eco2); \
	\
	cat $(MEMORY_LOG); \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_DIR = build/ci

.PHONY: ci ci-150 ci-signoff ci-early ci-gate

ci-signoff:
	$(SIGNOFF) run signoff/txe.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff -j $(SIGNOFF_JOBS)

ci-early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run signoff/txe.toml --early $(BUILD_DIR)/place.def --out $(CI_DIR)/early -j $(SIGNOFF_JOBS)

ci-gate: layout
	$(PYTHON) scripts/flow_gate.py $(BUILD_DIR)/final_timing.rpt

ci-150: test-model bench-ratios bench-faults bench-6lane bench-copy-fault check-pin-order-fault ci-signoff layout ci-gate check-floorplan ci-early equiv-layout ci-eco2 eco2-layout eco2-compare equiv-eco2
	@echo "CI: model tests, clear runs at three clock ratios and two phases, bench faults, the six-lane runs and the bench copy's faults, sign-off lock/design/bench/coverage/mutants, layout to detailed route, flow gate, floorplan check, early sign-off and equivalence passed, and for ECO 2 sign-off lock/design/bench, the metal-only ECO on this routed database, its comparison with it and its equivalence"

# The speed grade's and the six-lane derivative's flows run one after the
# other beside the 150 MHz part's, each at its own pinned thread count, so
# that every layout is the one that make signoff builds. The derivative's
# design file and testbench copy are written first, since both sides read
# them. The grade's early
# sign-off reads the 150 MHz part's routed DEF for its footprint, so it runs
# once that flow has ended.
ci:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory design-6lane
	( side=0; \
	  $(MAKE) --no-print-directory ci-166-flow > $(CI_DIR)/ci_166.log 2>&1 || side=1; \
	  $(MAKE) --no-print-directory ci-6lane > $(CI_DIR)/ci_6lane.log 2>&1 || side=1; \
	  exit $$side ) & others=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-150 || status=1; \
	wait $$others || { status=1; echo "CI: the speed grade's or the derivative's flow failed"; }; \
	tail -40 $(CI_DIR)/ci_166.log; \
	tail -40 $(CI_DIR)/ci_6lane.log; \
	$(MAKE) --no-print-directory ci-early-166 || status=1; \
	exit $$status
