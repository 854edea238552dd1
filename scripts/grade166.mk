# ----------------------------------------------------------------------------
# grade166.mk
# The 166.7 MHz speed grade, level txe_166
# ----------------------------------------------------------------------------

# The grade takes the 150 MHz recipes with its own folder, its settings over
# flow/config.tcl and the constraints' grade switch.
G166_DIR         = build/txe_166
G166_CONFIG      = signoff/txe_166.toml
G166_SIGNOFF_DIR = build/signoff/txe_166
G166_POWER_DIR   = build/power_166
G166_VIEWS       = build/views_166
G166_COMMITTED   = views/txe_166
G166_MAKE        = $(MAKE) --no-print-directory TXE_GRADE=166 BUILD_DIR=$(G166_DIR)
G166_CHECKS      = CHECKS_DIR=$(G166_DIR)/checks CHECK_SPEF_DIR=$(G166_SIGNOFF_DIR)/parasitics

# Release 1.0's 77.00 mW scaled by the clock, the whole block's power
G166_POWER_MW    = 85.5
G166_PERIOD      = 6.0

.PHONY: layout-166 gds-166 picture-166 equiv-layout-166 check-floorplan-166 ci-early-166 ci-gate-166 \
        power-runs-166 check-power-ratio-166 own-checks-166 report-sram-166 signoff-166 signoff-166-run \
        signoff-166-checks ci-166 ci-166-flow

layout-166: $(G166_DIR)/design.json
	$(G166_MAKE) layout

# The grade's design file differs from design.json only in the core clock's
# period, at which sign-off runs the testbench.
$(G166_DIR)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/grade_design.py design.json --clock clk --period $(G166_PERIOD) --out $@

gds-166: layout-166
	$(G166_MAKE) gds

picture-166: gds-166
	$(G166_MAKE) picture

equiv-layout-166: layout-166
	$(G166_MAKE) equiv-layout EQUIV_ROOT=$(realpath build)/txe_166

check-floorplan-166: layout-166
	$(G166_MAKE) check-floorplan

ci-gate-166: layout-166
	$(PYTHON) scripts/flow_gate.py $(G166_DIR)/final_timing.rpt --level txe_166

# Early sign-off of the grade's placement
ci-early-166: layout-166
	$(SIGNOFF) run $(G166_CONFIG) --early $(G166_DIR)/place.def --out $(CI_DIR)/early_166 -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
power-runs-166: gds-166
	status=0; \
	for run in idle quarter; do \
	    $(SIGNOFF) run $(G166_CONFIG) --only power -D activity=test=$$run -D window=$$run \
	        --out $(G166_POWER_DIR)/$$run -j $(SIGNOFF_JOBS) > $(G166_POWER_DIR)_$$run.log 2>&1 || status=1; \
	done; \
	cat $(G166_POWER_DIR)_idle.log $(G166_POWER_DIR)_quarter.log; exit $$status

# The grade's ceiling is its block power limit, on the total with the SRAMs
check-power-ratio-166:
	$(PYTHON) scripts/checks/power_ratio.py --full $(G166_SIGNOFF_DIR)/report.json \
	    --idle $(G166_POWER_DIR)/idle/report.json --quarter $(G166_POWER_DIR)/quarter/report.json \
	    --ceiling $(G166_POWER_MW) --ceiling-of block

# ----------------------------------------------------------------------------
# Own checks and views
# ----------------------------------------------------------------------------
own-checks-166: gds-166
	$(G166_MAKE) own-checks $(G166_CHECKS)

report-sram-166: layout-166
	$(G166_MAKE) report-sram $(G166_CHECKS)

VIEWS_166_TARGETS = views-166 views-commit-166 check-views-166 check-views-sdc-166 check-views-fault-166

.PHONY: $(VIEWS_166_TARGETS)

$(VIEWS_166_TARGETS):
	$(MAKE) --no-print-directory $(patsubst %-166,%,$@) TXE_GRADE=166 VIEWS_LAYOUT=$(G166_DIR) \
	    VIEWS_CONFIG=$(G166_CONFIG) VIEWS_SIGNOFF=build/signoff/views_166 VIEWS_DIR=$(G166_VIEWS) \
	    VIEWS_COMMITTED=$(G166_COMMITTED)

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------
# Every check runs, and the target fails if sign-off or any own check failed.
# make signoff runs the three parts apart, each beside another level's work.
signoff-166: gds-166
	status=0; \
	$(MAKE) --no-print-directory views-166 || status=1; \
	$(MAKE) --no-print-directory signoff-166-run || status=1; \
	$(MAKE) --no-print-directory signoff-166-checks || status=1; \
	exit $$status

signoff-166-run: gds-166
	$(SIGNOFF) run $(G166_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-166-checks: gds-166
	status=0; \
	$(MAKE) --no-print-directory power-runs-166 || status=1; \
	$(MAKE) --no-print-directory check-power-ratio-166 || status=1; \
	$(MAKE) --no-print-directory own-checks-166 || status=1; \
	$(MAKE) --no-print-directory check-floorplan-166 || status=1; \
	$(MAKE) --no-print-directory check-views-sdc-166 || status=1; \
	$(MAKE) --no-print-directory check-views-166 || status=1; \
	$(MAKE) --no-print-directory check-lef-release LEF_NEW=$(G166_VIEWS)/txe_top.lef CHECKS_DIR=$(G166_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory report-sram-166 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-166-flow: layout-166 ci-gate-166 check-floorplan-166 equiv-layout-166
	@echo "CI: the speed grade's layout to detailed route, flow gate, floorplan check and equivalence passed"

ci-166: ci-166-flow ci-early-166
