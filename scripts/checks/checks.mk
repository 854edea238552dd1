# ----------------------------------------------------------------------------
# checks.mk
# Project checks of targets outside sign-off
# ----------------------------------------------------------------------------

PYTHON          ?= python3
OPENROAD        ?= openroad

CHECKS_DIR      ?= $(BUILD_DIR)/checks
CHECK_SYNTH_NET ?= $(SYNTH_NET)
XCHECK_FILES    ?= tests/xcheck/files.f
XCHECK_RTL      ?= $(RTL_FILES)
CHECK_SPEF_DIR  ?= build/signoff/txe/parasitics
FINAL_DEF       ?= $(BUILD_DIR)/final.def
FINAL_NET       ?= $(BUILD_DIR)/final.v
FINAL_GDS       ?= $(BUILD_DIR)/final.gds
LATENCY_CORNERS  = slow typ fast
OWN_CHECKS       = check-clock-gating check-xcheck check-scan check-topmetal2 check-clock-latency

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
	    $(PYTHON) scripts/checks/clock_gating.py $$netlist > $$log 2>&1 || status=1; \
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

check-scan: $(FINAL_NET) tests/scan/files.f tests/scan/txe_scan_tb.sv
	@mkdir -p $(CHECKS_DIR)
	@test -n '$(value sim_gates)' || { echo "FAIL  scan shift: no sim_gates command in tools.mk"; exit 2; }
	$(PYTHON) scripts/checks/scan_shift.py --netlist $(FINAL_NET) --log $(CHECKS_DIR)/scan_shift.log -- \
	    $(call sim_gates,tests/scan/files.f,txe_scan_tb,1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
check-topmetal2: $(FINAL_GDS)
	$(PYTHON) scripts/checks/topmetal2.py $(FINAL_GDS)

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
