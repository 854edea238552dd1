# ----------------------------------------------------------------------------
# checks.mk
# Project checks of targets outside sign-off
# ----------------------------------------------------------------------------

PYTHON          ?= python3
OPENROAD        ?= openroad

CHECKS_DIR      ?= $(BUILD_DIR)/checks
CHECK_SYNTH_NET ?= $(SYNTH_NET)
XCHECK_FILES    ?= tests/xcheck/files$(if $(TXE_PART),_$(TXE_PART)).f
XCHECK_RTL      ?= $(RTL_FILES)
SCAN_FILES      ?= tests/scan/files$(if $(TXE_PART),_$(TXE_PART)).f
CHECK_SPEF_DIR  ?= build/signoff/txe/parasitics
FINAL_DEF       ?= $(BUILD_DIR)/final.def
FINAL_NET       ?= $(BUILD_DIR)/final.v
FINAL_GDS       ?= $(BUILD_DIR)/final.gds
LATENCY_CORNERS  = slow typ fast
OWN_CHECKS       = check-clock-gating check-xcheck check-scan check-topmetal2 check-clock-latency check-spares

# Cell name and settings of a part other than txe_top. The defaults add
# nothing, so the seven-lane levels keep their command lines.
check_top_option = $(if $(filter-out txe_top,$(TOP_CELL)), --top $(TOP_CELL))
check_settings   = --settings $(FLOW_DIR)/config.tcl$(if $(TXE_PART), --settings $(FLOW_DIR)/config_$(TXE_PART).tcl)

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs even when an earlier one fails, and the target fails if
# any did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; \
	echo "PASS  own checks: $(words $(OWN_CHECKS)) of $(words $(OWN_CHECKS))"

# ----------------------------------------------------------------------------
# Clock gating share, on the synthesized and the final netlist
# ----------------------------------------------------------------------------
check-clock-gating: $(CHECK_SYNTH_NET) $(FINAL_NET)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for netlist in $^; do \
	    log=$(CHECKS_DIR)/clock_gating_$$(basename $$netlist .v).log; \
	    $(PYTHON) scripts/checks/clock_gating.py $$netlist$(check_top_option) > $$log 2>&1 || status=1; \
	    echo "$$netlist: $$(tail -1 $$log)"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
# The command lines come from tools.mk (sim_rtl and sim_gates).
check-xcheck: $(XCHECK_RTL) $(XCHECK_FILES) tests/xcheck/txe_xcheck_tb.sv
	@mkdir -p $(CHECKS_DIR)
	@test -n '$(value sim_rtl)' || { echo "FAIL  four-state: no sim_rtl command in tools.mk"; exit 2; }
	$(PYTHON) scripts/checks/xcheck.py --log $(CHECKS_DIR)/xcheck.log -- \
	    $(call sim_rtl,$(XCHECK_FILES),txe_xcheck_tb,1)

check-scan: $(FINAL_NET) $(SCAN_FILES) tests/scan/txe_scan_tb.sv
	@mkdir -p $(CHECKS_DIR)
	@test -n '$(value sim_gates)' || { echo "FAIL  scan shift: no sim_gates command in tools.mk"; exit 2; }
	$(PYTHON) scripts/checks/scan_shift.py --netlist $(FINAL_NET)$(check_top_option) --log $(CHECKS_DIR)/scan_shift.log -- \
	    $(call sim_gates,$(SCAN_FILES),txe_scan_tb,1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
check-topmetal2: $(FINAL_GDS)
	$(PYTHON) scripts/checks/topmetal2.py $(FINAL_GDS)$(check_top_option)

# One session for each corner, since a session with several corners mixes
# their clock latencies.
check-clock-latency: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(LATENCY_CORNERS); do \
	    log=$(CHECKS_DIR)/clock_latency_$$corner.log; \
	    TXE_DEF=$(FINAL_DEF) TXE_CORNER=$$corner TXE_SPEF_DIR=$(CHECK_SPEF_DIR) \
	        $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/checks/clock_latency.tcl > $$log 2>&1 \
	        || status=1; \
	    grep -E '^(corner|slow|typ|fast) ' $$log; \
	    grep -E '^(PASS|FAIL)  clock latency' $$log || { echo "FAIL  clock latency $$corner: no verdict in $$log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Power at full load, idle and quarter rate
# ----------------------------------------------------------------------------
POWER_FULL_REPORT    ?= build/signoff/txe/report.json
POWER_IDLE_REPORT    ?= build/power/idle/report.json
POWER_QUARTER_REPORT ?= build/power/quarter/report.json

.PHONY: check-power-ratio-fault

# The check must fail on two bad inputs: full-load cell power at release
# 1.1's 66.60 mW, above the ceiling, and idle cell power at 20% of full
# load. POWER_FAULT_FULL may name a real report above the ceiling instead
# of the doctored copy.
POWER_FAULT_DIR     = $(CHECKS_DIR)/power_fault
POWER_FAULT_CELL_MW = 66.60
POWER_FAULT_FULL   ?= $(POWER_FAULT_DIR)/full.json

# Arguments: report, copy, cell power in mW as a Python expression of the
# full-load report's cell power (full)
define power_copy
	@mkdir -p $(dir $(2))
	$(PYTHON) -c 'import json, sys; \
	    cell = lambda report: report["figures"]["power_mw"] - report["figures"]["macro_power_mw"]; \
	    full = cell(json.load(open(sys.argv[3]))); report = json.load(open(sys.argv[1])); \
	    report["figures"]["power_mw"] = report["figures"]["macro_power_mw"] + ($(3)); \
	    json.dump(report, open(sys.argv[2], "w"), indent=1)' $(1) $(2) $(POWER_FULL_REPORT)
endef

$(POWER_FAULT_DIR)/full.json: $(POWER_FULL_REPORT)
	$(call power_copy,$<,$@,$(POWER_FAULT_CELL_MW))

$(POWER_FAULT_DIR)/idle.json: $(POWER_IDLE_REPORT) $(POWER_FULL_REPORT)
	$(call power_copy,$<,$@,0.20 * full)

# Arguments: expected line, log, options of the check
define expect_power_failure
	@$(PYTHON) scripts/checks/power_ratio.py $(3) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -ne 1 ]; then echo "check-power-ratio-fault: $(2) ended with status $$status, not 1"; exit 1; fi; \
	grep -qF '$(1)' $(2) || { echo "check-power-ratio-fault: $(2) does not say '$(1)'"; exit 1; }
endef

check-power-ratio-fault: $(POWER_FAULT_FULL) $(POWER_FAULT_DIR)/idle.json $(POWER_FULL_REPORT) $(POWER_QUARTER_REPORT)
	$(call expect_power_failure,FAIL  full     cell power,$(POWER_FAULT_DIR)/ceiling.log,\
	    --full $(POWER_FAULT_FULL) --idle $(POWER_IDLE_REPORT) --quarter $(POWER_QUARTER_REPORT))
	$(call expect_power_failure,FAIL  idle     cell power,$(POWER_FAULT_DIR)/idle.log,\
	    --full $(POWER_FULL_REPORT) --idle $(POWER_FAULT_DIR)/idle.json --quarter $(POWER_QUARTER_REPORT))
	@echo "check-power-ratio-fault: the ceiling and the idle ratio failed as expected"

# ----------------------------------------------------------------------------
# Abstract against the last release
# ----------------------------------------------------------------------------
# Outline, pin names and their order, each pin's direction, use and shapes,
# with the supply straps reported apart. Antenna figures may change.
LEF_NEW     ?= build/views/$(TOP_CELL).lef
LEF_RELEASE ?= views/eco1/txe_top.lef
LEF_FAULT    = $(CHECKS_DIR)/lef_fault

# The released abstract's macro, where the new one has another name
LEF_RELEASE_MACRO ?= txe_top
lef_new_macro      = $(if $(filter-out txe_top,$(TOP_CELL)), --macro $(TOP_CELL))
lef_release_macro  = $(if $(filter-out $(TOP_CELL),$(LEF_RELEASE_MACRO)), --release-macro $(LEF_RELEASE_MACRO))

.PHONY: check-lef-release check-lef-release-fault

check-lef-release: $(LEF_NEW) $(LEF_RELEASE)
	$(PYTHON) scripts/checks/lef_compare.py $(LEF_NEW) $(LEF_RELEASE)$(lef_new_macro)$(lef_release_macro)

# The check must fail on four changed copies of the released abstract: one
# signal pin moved, two pins swapped in the file, the outline wider and one
# supply strap moved.
define expect_lef_failure
	$(PYTHON) scripts/views/change_view.py $(1) $(LEF_RELEASE) $(LEF_FAULT)/$(1).lef
	@$(PYTHON) scripts/checks/lef_compare.py $(LEF_FAULT)/$(1).lef $(LEF_RELEASE) > $(LEF_FAULT)/$(1).log 2>&1; \
	status=$$?; cat $(LEF_FAULT)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "check-lef-release-fault: $(1) ended with status $$status, not 1"; exit 1; fi; \
	grep -qF '$(2)' $(LEF_FAULT)/$(1).log || { echo "check-lef-release-fault: $(1) does not say '$(2)'"; exit 1; }
endef

check-lef-release-fault: $(LEF_RELEASE) scripts/views/change_view.py
	@mkdir -p $(LEF_FAULT)
	$(call expect_lef_failure,pin,FAIL  LEF signal pins pin s_pix_tdata[0] shapes)
	$(call expect_lef_failure,order,FAIL  LEF signal pins pin order differs)
	$(call expect_lef_failure,size,FAIL  LEF outline SIZE)
	$(call expect_lef_failure,strap,FAIL  LEF supply pins pin VDD shapes)
	@echo "check-lef-release-fault: all four changed abstracts failed as expected"

# ----------------------------------------------------------------------------
# SRAM clock advance, read time and input hold, one session a corner
# ----------------------------------------------------------------------------
SRAM_CORNERS = slow fast

.PHONY: report-sram
report-sram: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(SRAM_CORNERS); do \
	    log=$(CHECKS_DIR)/sram_timing_$$corner.log; \
	    TXE_DEF=$(FINAL_DEF) TXE_CORNER=$$corner TXE_SPEF_DIR=$(CHECK_SPEF_DIR) \
	        $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/checks/sram_timing.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    grep -E '^(corner|sram|u_)' $$log; \
	done

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The dont_touch flags are not in the DEF, so they are listed from the database.
FINAL_ODB   ?= $(BUILD_DIR)/final.odb
SPARE_FLAGS  = $(CHECKS_DIR)/spares_flags.txt
SPARE_FAULT  = $(CHECKS_DIR)/spares_fault

.PHONY: check-spares check-spares-fault

$(SPARE_FLAGS): $(FINAL_ODB) scripts/checks/spares_flags.tcl
	@mkdir -p $(CHECKS_DIR)
	TXE_ODB=$(FINAL_ODB) $(PNR) scripts/checks/spares_flags.tcl > $(CHECKS_DIR)/spares_flags.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/spares_flags.log; exit 1; }
	grep '^DONT_TOUCH ' $(CHECKS_DIR)/spares_flags.log > $@ || { echo "FAIL  spares: no flags listed"; rm -f $@; exit 1; }

# SPARE_PLAN names a metal-only change's plan, whose spare cells are in use.
SPARE_PLAN ?=

check-spares: $(FINAL_DEF) $(SPARE_FLAGS)
	@$(PYTHON) scripts/checks/spares.py $(FINAL_DEF) $(check_settings) --flags $(SPARE_FLAGS) \
	    $(if $(SPARE_PLAN),--used $(SPARE_PLAN)) \
	    > $(CHECKS_DIR)/spares.rpt 2>&1; status=$$?; cat $(CHECKS_DIR)/spares.rpt; exit $$status

# A copy with one group removed and a copy with one gate input untied must fail.
check-spares-fault: $(FINAL_DEF) $(SPARE_FLAGS)
	@mkdir -p $(SPARE_FAULT)
	$(PYTHON) scripts/checks/spares_fault.py group $(FINAL_DEF) $(SPARE_FAULT)/group.def
	$(call spare_failure,FAIL  group count,group)
	$(PYTHON) scripts/checks/spares_fault.py untie $(FINAL_DEF) $(SPARE_FAULT)/untie.def
	$(call spare_failure,FAIL  groups complete and tied,untie)
	@echo "check-spares-fault: both changed layouts failed as expected"

# Arguments: expected line, name of the changed copy
define spare_failure
	@$(PYTHON) scripts/checks/spares.py $(SPARE_FAULT)/$(2).def $(check_settings) \
	    --flags $(SPARE_FLAGS) > $(SPARE_FAULT)/$(2).rpt 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  |not tied|missing' $(SPARE_FAULT)/$(2).rpt; \
	if [ $$status -ne 1 ]; then echo "check-spares-fault: $(2) ended with status $$status, not 1"; exit 1; fi; \
	grep -qF '$(1)' $(SPARE_FAULT)/$(2).rpt || { echo "check-spares-fault: $(2).rpt does not say '$(1)'"; exit 1; }
endef
