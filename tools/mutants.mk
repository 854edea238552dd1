# ----------------------------------------------------------------------------
# mutants.mk
# Equivalence proofs of surviving sign-off mutants
# ----------------------------------------------------------------------------

# Each patch in tests/mutants/ holds one mutant that no port-level test can
# see. Its header names the module that scopes the proof and the inputs held.
#
# The proofs run on Yosys and SBY, not on eqcheck. eqcheck 0.14.0 was run
# first on the lane store mutant, with both designs flattened to gate cells by
# Yosys, mode reset, unset_registers coupled, clock_gates as_enables and
# scan_en held at 0. It ended with exit 2 (INCONCLUSIVE, budget-exhausted,
# difference-under-a-guessed-pairing) after 288 s of a 300 s budget. With the
# word-level reference of synthesis as the golden it paired none of the
# registers and ended with exit 2 after 544 s. The row that the mutant writes
# is equal only through an invariant on the lane's load registers, which its
# pairing search does not find.
#
# Patches in tests/mutants/ run prove.py (output miter, abc pdr). Patches in
# tests/mutants/lockstep/ run prove_lockstep.py, which first proves the
# invariants that the header names on the original RTL and then a miter that
# compares every register, with those invariants assumed. Its engines, from
# the header, are tried in turn, each with the full time-out. Patches in
# tests/mutants/window/ run prove_window.py, which proves with both clocks
# free that the ports differ only where the harness allows, then finds a
# trace in which they do.

MUTANT_DIR            = build/mutant_proofs
MUTANT_TIMEOUT       ?= 2400
MUTANT_JOBS          ?= 4
MUTANT_LOCKSTEP_JOBS ?= 2

MUTANT_PATCHES          = $(sort $(wildcard tests/mutants/*.patch))
MUTANT_LOCKSTEP_PATCHES = $(sort $(wildcard tests/mutants/lockstep/*.patch))
MUTANT_WINDOW_PATCHES   = $(sort $(wildcard tests/mutants/window/*.patch))
MUTANT_SANITY_PATCHES   = $(sort $(wildcard tests/mutants/sanity/*.patch))
MUTANT_LOCKSTEP_SANITY  = $(sort $(wildcard tests/mutants/lockstep/sanity/*.patch))
MUTANT_WINDOW_SANITY    = $(sort $(wildcard tests/mutants/window/sanity/*.patch))

# Arguments: script, patches, folder, result line that passes, parallel jobs
define mutant_run
	@mkdir -p $(3)
	@printf '%s\n' $(2) | xargs -r -P $(5) -I PATCH sh -c \
	    'python3 tests/mutants/$(1) PATCH --out $(3)/$$(basename PATCH .patch) \
	        --timeout $(MUTANT_TIMEOUT) > $(3)/$$(basename PATCH .patch).log 2>&1'; \
	status=0; \
	for patch in $(2); do \
	    name=$$(basename $$patch .patch); \
	    grep -h '^PROOF ' $(3)/$$name.log || echo "PROOF FAIL $$name.patch: no result"; \
	    grep -q '^$(4) ' $(3)/$$name.log || status=1; \
	done; \
	exit $$status
endef

.PHONY: mutant-proofs mutant-proofs-sanity

mutant-proofs:
	$(call mutant_run,prove.py,$(MUTANT_PATCHES),$(MUTANT_DIR),PROOF PASS,$(MUTANT_JOBS))
	$(call mutant_run,prove_lockstep.py,$(MUTANT_LOCKSTEP_PATCHES),$(MUTANT_DIR)/lockstep,PROOF PASS,$(MUTANT_LOCKSTEP_JOBS))
	$(call mutant_run,prove_window.py,$(MUTANT_WINDOW_PATCHES),$(MUTANT_DIR)/window,PROOF PASS,$(MUTANT_LOCKSTEP_JOBS))

# A flow that can tell a real difference must fail each of these
mutant-proofs-sanity:
	$(call mutant_run,prove.py,$(MUTANT_SANITY_PATCHES),$(MUTANT_DIR)/sanity,PROOF DIFFERENT,$(MUTANT_JOBS))
	$(call mutant_run,prove_lockstep.py,$(MUTANT_LOCKSTEP_SANITY),$(MUTANT_DIR)/lockstep/sanity,PROOF DIFFERENT,$(MUTANT_LOCKSTEP_JOBS))
	$(call mutant_run,prove_window.py,$(MUTANT_WINDOW_SANITY),$(MUTANT_DIR)/window/sanity,PROOF DIFFERENT,$(MUTANT_LOCKSTEP_JOBS))
