# ----------------------------------------------------------------------------
# model.mk
# Murphi protocol model checks, outside CI
# ----------------------------------------------------------------------------

MURPHI_DIR     ?= model/murphi
MURPHI_BUILD   ?= build/murphi
MURPHI_MODELS  ?= order_slots cache_pipeline framing_clear
MURPHI_THREADS ?= 4
MURPHI_LIMIT_S ?= 300

RUMUR    ?= rumur
MURPHI_CC ?= gcc

.PHONY: model
.PRECIOUS: $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.bin
model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .pass,$(MURPHI_MODELS)))

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

# Keep -O2 and -mcx16 exactly. The verifier needs the 16-byte compare and
# swap, and -march=native is avoided because the installed compiler
# miscompiles under it.
$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the check.
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.bin
	@rm -f $@
	timeout $(MURPHI_LIMIT_S) ./$< > $(MURPHI_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MURPHI_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MURPHI_BUILD)/$*.log || \
	  { echo "model $*: FAIL (no verdict in log)"; exit 1; }
	@grep -E "states, .* rules fired" $(MURPHI_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/model $*: PASS, /'
	@touch $@
