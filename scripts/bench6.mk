# ----------------------------------------------------------------------------
# bench6.mk
# Vectors and testbench runs of the six-lane derivative
# ----------------------------------------------------------------------------

PYTHON ?= python3

BENCH6_LANES     = 6
BENCH6_CELL      = txe_6lane_top
BENCH6_CASES     = tests/cases/six_lanes
BENCH6_FILES     = tests/bench/files_6lane.f
BENCH6_COPY      = build/txe_6lane/tb/txe_tb.sv
BENCH6_RUN_DIR   = build/bench_runs_6lane
BENCH6_PERIOD_NS = 6.667

.PHONY: vectors-6lane bench-6lane bench-copy-fault

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
# The generator is deterministic, so a fresh run must leave the committed
# folder exactly as it is.
vectors-6lane:
	$(PYTHON) model/gen_cases.py --out $(BENCH6_CASES) --lanes $(BENCH6_LANES)
	@test -n "$$(git ls-files -- $(BENCH6_CASES))" \
	    || { echo "FAIL  $(BENCH6_CASES) is not committed, nothing to compare with"; exit 1; }
	@git diff --quiet HEAD -- $(BENCH6_CASES) \
	    || { echo "FAIL  $(BENCH6_CASES) differs from the commit:"; git diff --stat HEAD -- $(BENCH6_CASES); exit 1; }
	@test -z "$$(git ls-files --others --exclude-standard -- $(BENCH6_CASES))" \
	    || { echo "FAIL  files in $(BENCH6_CASES) that are not committed:"; \
	         git ls-files --others --exclude-standard -- $(BENCH6_CASES); exit 1; }
	@echo "PASS  $(BENCH6_CASES) is unchanged by the generator"

# ----------------------------------------------------------------------------
# Testbench copy
# ----------------------------------------------------------------------------
# The copy is written again when the content of the bench or of the script
# changes, not when only their dates do.
BENCH6_COPY_STAMP = $(BENCH6_COPY:.sv=.inputs)

$(BENCH6_COPY_STAMP): FORCE
	@mkdir -p $(dir $@)
	@sha256sum tb/txe_tb.sv scripts/bench_copy.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH6_COPY): $(BENCH6_COPY_STAMP)
	$(PYTHON) scripts/bench_copy.py tb/txe_tb.sv $@ txe_top $(BENCH6_CELL)

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------
# The runs are those of the design file, each with the derivative's vectors
# at the core period. A run passes when the bench passes and INFO reported
# six lanes.
BENCH6_TESTS = $(shell $(PYTHON) -c "import json; runs = json.load(open('design.json'))['bench']['plusargs']; \
    print(' '.join(run[6:] if run.startswith('+test=') and ' ' not in run else '?' for run in runs))")

bench-6lane: $(BENCH6_COPY)
	@mkdir -p $(BENCH6_RUN_DIR)
	@test -n '$(value sim_rtl)' || { echo "FAIL  six-lane bench: no sim_rtl command in tools.mk"; exit 2; }
	@tests='$(BENCH6_TESTS)'; \
	case " $$tests " in *' ? '*|'  ') echo "FAIL  six-lane bench: design.json lists runs other than +test=NAME: $$tests"; exit 2;; esac; \
	status=0; \
	for test in $$tests; do \
	    log=$(BENCH6_RUN_DIR)/$$test.log; \
	    $(call sim_rtl,$(BENCH6_FILES),txe_tb,1) +test=$$test +period_ns=$(BENCH6_PERIOD_NS) \
	        +cases=$(BENCH6_CASES) > $$log 2>&1; \
	    if ! grep -q "^run $$test," $$log; then \
	        echo "FAIL  $$test: the run did not start, see $$log"; tail -5 $$log; status=1; \
	    elif ! grep -q '^INFO: $(BENCH6_LANES) lanes$$' $$log; then \
	        echo "FAIL  $$test: INFO did not report $(BENCH6_LANES) lanes, see $$log"; status=1; \
	    elif $(call bench_verdict,$$log); then \
	        echo "PASS  $$test"; \
	    else \
	        echo "FAIL  $$test, see $$log"; grep -m5 '^ERROR' $$log; status=1; \
	    fi; \
	done; \
	workload=$(BENCH6_RUN_DIR)/workload.log; \
	if [ -f $$workload ]; then \
	    grep '^FIGURE mpixels_per_s \|^FIGURE cycles ' $$workload \
	        || { echo "FAIL  workload: no FIGURE mpixels_per_s line in $$workload"; status=1; }; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Copy script faults
# ----------------------------------------------------------------------------
# Each input must be refused with exit code 1, a one-line message that gives
# the number of dut lines found, and no copy written.
BENCH6_COPY_FAULTS = bench_copy_no_dut:0 bench_copy_two_duts:2

bench-copy-fault:
	@mkdir -p $(BENCH6_RUN_DIR)/copy_faults
	@status=0; \
	for fault in $(BENCH6_COPY_FAULTS); do \
	    name=$${fault%%:*}; count=$${fault##*:}; \
	    out=$(BENCH6_RUN_DIR)/copy_faults/$$name.sv; \
	    rm -f $$out; \
	    $(PYTHON) scripts/bench_copy.py tests/bench_faults/$$name.sv $$out txe_top $(BENCH6_CELL) \
	        > $$out.log 2>&1; code=$$?; \
	    if [ $$code -ne 1 ]; then \
	        echo "FAIL  $$name: exit code $$code, not 1"; cat $$out.log; status=1; \
	    elif [ -e $$out ]; then \
	        echo "FAIL  $$name: a copy was written"; status=1; \
	    elif [ $$(wc -l < $$out.log) -ne 1 ] || ! grep -q "has $$count lines that instantiate" $$out.log; then \
	        echo "FAIL  $$name: not the one-line message on $$count dut lines"; cat $$out.log; status=1; \
	    else \
	        echo "PASS  $$name: refused as expected"; cat $$out.log; \
	    fi; \
	done; \
	exit $$status
