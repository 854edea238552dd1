# ----------------------------------------------------------------------------
# bench.mk
# Testbench runs across clock ratios, and bench faults
# ----------------------------------------------------------------------------

BENCH_RUN_DIR = build/bench_runs
BENCH_FILES   = tests/bench/files.f

# The clear run's outcome rests on the edges of the two clocks, so it runs at
# the core periods of both levels and one between, each at two phases of
# axil_clk against clk.
BENCH_PERIODS      = 6.0 6.333 6.667
BENCH_PHASES       = base shifted
BENCH_PHASE_base    =
BENCH_PHASE_shifted = +axil_start_ns=1.0 +axil_phase=0.25

# A run passes when its last bench line is BENCH PASS and it printed no error.
define bench_verdict
grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL\|^ERROR' $(1)
endef

.PHONY: bench-ratios bench-faults

bench-ratios:
	@mkdir -p $(BENCH_RUN_DIR)
	@test -n '$(value sim_rtl)' || { echo "FAIL  bench ratios: no sim_rtl command in tools.mk"; exit 2; }
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	    for phase in $(BENCH_PHASES); do \
	        log=$(BENCH_RUN_DIR)/clear_$${period}_$$phase.log; \
	        case $$phase in base) extra='$(BENCH_PHASE_base)';; shifted) extra='$(BENCH_PHASE_shifted)';; esac; \
	        $(call sim_rtl,$(BENCH_FILES),txe_tb,1) +test=clear +period_ns=$$period $$extra > $$log 2>&1; \
	        if $(call bench_verdict,$$log); then \
	            echo "PASS  clear at $$period ns, phase $$phase"; \
	        else \
	            echo "FAIL  clear at $$period ns, phase $$phase, see $$log"; grep -m5 '^ERROR' $$log; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# Each patch in tests/bench_faults/ changes the RTL in a way that the clear
# run must catch at both levels' core periods. The target passes only if the
# run fails on every patched copy at both periods.
BENCH_FAULT_PATCHES = $(sort $(wildcard tests/bench_faults/*.patch))
BENCH_FAULT_PERIODS = 6.0 6.667

bench-faults:
	@test -n '$(BENCH_FAULT_PATCHES)' || { echo "FAIL  bench faults: no patch in tests/bench_faults"; exit 2; }
	@status=0; \
	for patch in $(BENCH_FAULT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(BENCH_RUN_DIR)/fault_$$name; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	    patch -s -d $$copy -p1 < $$patch || { echo "FAIL  $$name: patch does not apply"; status=1; continue; }; \
	    sed 's|^rtl/|'$$copy'/rtl/|' $(BENCH_FILES) > $$copy/files.f; \
	    for period in $(BENCH_FAULT_PERIODS); do \
	        log=$$copy/clear_$$period.log; \
	        $(call sim_rtl,$$copy/files.f,txe_tb,1) +test=clear +period_ns=$$period > $$log 2>&1; \
	        if ! grep -q '^run clear' $$log; then \
	            echo "FAIL  $$name at $$period ns: the run did not start, see $$log"; status=1; \
	        elif $(call bench_verdict,$$log); then \
	            echo "FAIL  $$name at $$period ns: the clear run passed"; status=1; \
	        else \
	            echo "PASS  $$name at $$period ns: the clear run failed as expected"; grep -m2 '^ERROR' $$log; \
	        fi; \
	    done; \
	done; \
	exit $$status
