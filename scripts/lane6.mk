# ----------------------------------------------------------------------------
# lane6.mk
# The six-lane derivative, level txe_6lane
# ----------------------------------------------------------------------------

# The derivative takes the 150 MHz recipes with its own folder, cell name,
# define and settings over flow/config.tcl.
L6_DIR         = build/txe_6lane
L6_CONFIG      = signoff/txe_6lane.toml
L6_SIGNOFF_DIR = build/signoff/txe_6lane
L6_POWER_DIR   = build/power_6lane
L6_VIEWS       = build/views_6lane
L6_COMMITTED   = views/txe_6lane
L6_CELL        = txe_6lane_top
L6_CASES       = tests/cases/six_lanes
L6_VARS        = TXE_PART=6lane TOP_CELL=$(L6_CELL) SYNTH_DEFINES=TXE_SIX_LANES
L6_MAKE        = $(MAKE) --no-print-directory $(L6_VARS) BUILD_DIR=$(L6_DIR)
L6_CHECKS      = CHECKS_DIR=$(L6_DIR)/checks CHECK_SPEF_DIR=$(L6_SIGNOFF_DIR)/parasitics

# The floorplan check holds the derivative's lane count and frozen outline
L6_FLOORPLAN   = FLOORPLAN_OPTIONS="--lanes 6 --frozen-die 0 0 2600.64 1636.74 --frozen-core 10.08 11.34 2590.56 1625.40"

.PHONY: sources-6lane layout-6lane synth-6lane gds-6lane picture-6lane equiv-layout-6lane check-floorplan-6lane \
        ci-early-6lane ci-gate-6lane design-6lane

# ----------------------------------------------------------------------------
# Design file and layout
# ----------------------------------------------------------------------------
# The derivative's design file names its cell, its define, the testbench copy
# with that cell and its own vectors.
$(L6_DIR)/design.json: design.json scripts/derivative_design.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/derivative_design.py design.json --top $(L6_CELL) --define TXE_SIX_LANES \
	    --bench $(L6_DIR)/tb/txe_tb.sv --cases $(L6_CASES) --out $@

design-6lane: $(L6_DIR)/design.json $(L6_DIR)/tb/txe_tb.sv

synth-6lane:
	$(L6_MAKE) synth

layout-6lane: design-6lane
	$(L6_MAKE) layout

gds-6lane: layout-6lane
	$(L6_MAKE) gds

picture-6lane: gds-6lane
	$(L6_MAKE) picture

equiv-layout-6lane: layout-6lane
	$(L6_MAKE) equiv-layout EQUIV_ROOT=$(realpath build)/txe_6lane

check-floorplan-6lane: layout-6lane
	$(L6_MAKE) check-floorplan $(L6_FLOORPLAN)

ci-gate-6lane: layout-6lane
	$(PYTHON) scripts/flow_gate.py $(L6_DIR)/final_timing.rpt --level txe_6lane

# Supply feed points for the drop analysis, from the derivative's routed straps
sources-6lane: layout-6lane
	$(PYTHON) scripts/power_sources.py $(L6_DIR)/final.def --out signoff/txe_6lane.sources.toml

# Early sign-off of the derivative's placement
ci-early-6lane: layout-6lane
	$(SIGNOFF) run $(L6_CONFIG) --early $(L6_DIR)/place.def --out $(CI_DIR)/early_6lane -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Sign-off names each run by its plusargs, the vector folder by its last part.
power-runs-6lane: gds-6lane
	@mkdir -p $(L6_POWER_DIR)
	status=0; \
	for run in idle quarter; do \
	    $(SIGNOFF) run $(L6_CONFIG) --only power -D activity=test=$$run,cases=six_lanes -D window=$$run \
	        --out $(L6_POWER_DIR)/$$run -j $(SIGNOFF_JOBS) > $(L6_POWER_DIR)_$$run.log 2>&1 || status=1; \
	done; \
	cat $(L6_POWER_DIR)_idle.log $(L6_POWER_DIR)_quarter.log; exit $$status

# The derivative has no power limit of its own: only the ratios are judged.
check-power-ratio-6lane:
	$(PYTHON) scripts/checks/power_ratio.py --full $(L6_SIGNOFF_DIR)/report.json \
	    --idle $(L6_POWER_DIR)/idle/report.json --quarter $(L6_POWER_DIR)/quarter/report.json --ceiling-of none

# ----------------------------------------------------------------------------
# Own checks and views
# ----------------------------------------------------------------------------
own-checks-6lane: gds-6lane
	$(L6_MAKE) own-checks $(L6_CHECKS)

report-sram-6lane: layout-6lane
	$(L6_MAKE) report-sram $(L6_CHECKS)

VIEWS_6LANE_TARGETS = views-6lane views-commit-6lane check-views-6lane check-views-sdc-6lane

.PHONY: power-runs-6lane check-power-ratio-6lane own-checks-6lane report-sram-6lane $(VIEWS_6LANE_TARGETS)

$(VIEWS_6LANE_TARGETS):
	$(MAKE) --no-print-directory $(patsubst %-6lane,%,$@) $(L6_VARS) BUILD_DIR=$(L6_DIR) VIEWS_LAYOUT=$(L6_DIR) \
	    VIEWS_CONFIG=$(L6_CONFIG) VIEWS_SIGNOFF=build/signoff/views_6lane VIEWS_DIR=$(L6_VIEWS) \
	    VIEWS_COMMITTED=$(L6_COMMITTED)

# ----------------------------------------------------------------------------
# Sign-off of the derivative
# ----------------------------------------------------------------------------
.PHONY: signoff-6lane signoff-6lane-run signoff-6lane-checks release-run-6lane

signoff-6lane: gds-6lane
	status=0; \
	$(MAKE) --no-print-directory views-6lane || status=1; \
	$(MAKE) --no-print-directory signoff-6lane-run || status=1; \
	$(MAKE) --no-print-directory signoff-6lane-checks || status=1; \
	exit $$status

signoff-6lane-run: gds-6lane
	$(SIGNOFF) run $(L6_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-6lane-checks: gds-6lane
	status=0; \
	$(MAKE) --no-print-directory power-runs-6lane || status=1; \
	$(MAKE) --no-print-directory check-power-ratio-6lane || status=1; \
	$(MAKE) --no-print-directory own-checks-6lane || status=1; \
	$(MAKE) --no-print-directory check-floorplan-6lane || status=1; \
	$(MAKE) --no-print-directory check-views-sdc-6lane || status=1; \
	$(MAKE) --no-print-directory check-views-6lane || status=1; \
	$(MAKE) --no-print-directory check-pin-order-6lane || status=1; \
	$(MAKE) --no-print-directory check-pin-order-fault || status=1; \
	$(MAKE) --no-print-directory report-sram-6lane || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci-6lane ci-6lane-flow

ci-6lane-flow: layout-6lane ci-gate-6lane check-floorplan-6lane equiv-layout-6lane
	@echo "CI: the six-lane derivative's layout to detailed route, flow gate, floorplan check and equivalence passed"

ci-6lane: ci-6lane-flow ci-early-6lane

# ----------------------------------------------------------------------------
# Pin edges and order against the 150 MHz part
# ----------------------------------------------------------------------------
PIN_ORDER_REFERENCE = views/eco1/txe_top.lef
PIN_ORDER_FAULT     = $(L6_DIR)/checks/pin_order_fault

.PHONY: check-pin-order-6lane check-pin-order-fault

check-pin-order-6lane: $(L6_VIEWS)/$(L6_CELL).lef
	$(PYTHON) scripts/checks/pin_order.py $< $(PIN_ORDER_REFERENCE)

# The check must fail on two changed copies of the reference: two north pins
# that trade places, and one pin moved from the west edge to the east edge.
check-pin-order-fault: $(PIN_ORDER_REFERENCE) scripts/checks/pin_order.py
	@mkdir -p $(PIN_ORDER_FAULT)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    rect = lambda pin: re.search(r"PIN " + re.escape(pin) + r"\n.*?(RECT [^;]*;)", text, re.S); \
	    a, b = rect("m_dma_tdata[0]"), rect("s_axil_rdata[0]"); \
	    swapped = text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]; \
	    open(sys.argv[2], "w").write(swapped); \
	    c = rect("s_pix_tdata[0]"); x1, y1, x2, y2 = map(float, c.group(1)[5:-1].split()); \
	    width = float(re.search(r"SIZE ([0-9.]+)", text).group(1)); \
	    moved = "RECT %.2f %.2f %.2f %.2f ;" % (width - (x2 - x1), y1, width, y2); \
	    open(sys.argv[3], "w").write(text[:c.start(1)] + moved + text[c.end(1):])' \
	    $(PIN_ORDER_REFERENCE) $(PIN_ORDER_FAULT)/swapped.lef $(PIN_ORDER_FAULT)/moved.lef
	@for fault in swapped moved; do \
	    $(PYTHON) scripts/checks/pin_order.py $(PIN_ORDER_FAULT)/$$fault.lef $(PIN_ORDER_REFERENCE) \
	        > $(PIN_ORDER_FAULT)/$$fault.log 2>&1; status=$$?; grep '^FAIL' $(PIN_ORDER_FAULT)/$$fault.log; \
	    if [ $$status -ne 1 ]; then echo "check-pin-order-fault: $$fault ended with status $$status, not 1"; exit 1; fi; \
	done
	@echo "check-pin-order-fault: both changed abstracts failed as expected"
