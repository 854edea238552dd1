# ----------------------------------------------------------------------------
# eco.mk
# Functional ECO 1 on the routed release 1.0 database
# ----------------------------------------------------------------------------

ECO1_DIR       = build/txe_eco1
ECO1_SRC       = $(ECO1_DIR)/src
ECO1_PATCH     = eco/eco1.patch
ECO1_RTL       = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_START     = $(BUILD_DIR)/final.odb
ECO1_START_NET = $(BUILD_DIR)/final.v
ECO1_ENV       = TXE_BUILD=$(ECO1_DIR) TXE_NETLIST=$(ECO1_DIR)/synth.v TXE_SDC=$(SDC_FILES) \
                 TXE_HOOKS=$(LAYOUT_HOOKS)
ECO1_SOURCES   = $(ECO1_PATCH) design.json $(sort $(RTL_FILES) $(shell find tb tests -type f -not -path '*/__pycache__/*'))
ECO1_PLAN_LIBS = $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS))

# Every register of the control unit, where the change lies, is compared over
# all its input patterns; the rest over random patterns. Equivalence of the
# patched layout with the new netlist is proved afterwards in any case.
ECO1_EXACT     = u_csr.

# The constraints' fanout limit, which the patch keeps on the nets it loads
ECO1_MAX_FANOUT = 8

.PHONY: eco1-src eco1-synth eco1-layout eco1-gds eco1-picture eco1-report equiv-eco1 signoff-eco1 ci-eco1

# A step runs again when the content of one of its inputs changes
define eco1_stamp
$(ECO1_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(ECO1_DIR)
	@$(SHA) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco1_stamp,src,$(ECO1_SOURCES)))
$(eval $(call eco1_stamp,synth,$(ECO1_RTL) $(SDC_FILES) tools/synth.tcl))
$(eval $(call eco1_stamp,plan,$(ECO1_START_NET) $(ECO1_DIR)/synth.v scripts/eco/plan.py scripts/eco/netlist.py))
$(eval $(call eco1_stamp,1_eco_patch,$(ECO1_START) $(ECO1_DIR)/eco_plan.txt $(FLOW_SETUP) $(FLOW_DIR)/eco_patch.tcl))
$(eval $(call eco1_stamp,final,$(ECO1_DIR)/1_eco_patch.odb $(FLOW_SETUP) $(FLOW_DIR)/eco_route.tcl))
$(eval $(call eco1_stamp,final_report,$(ECO1_DIR)/final.odb $(FLOW_SETUP) $(FLOW_DIR)/report_final.tcl))
$(eval $(call eco1_stamp,final_gds,$(ECO1_DIR)/final.def scripts/write_gds.py))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The patch applies to a copy, so that the release 1.0 sources stay as they
# are. The sign-off command reads the copy through a design file whose paths
# start at the project's root.
$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco/design_paths.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1_DIR)/design.json
	sed -e 's|^rtl/|$(ECO1_SRC)/rtl/|' -e 's|^tests/|$(ECO1_SRC)/tests/|' \
	    $(ECO1_SRC)/tests/xcheck/files.f > $(ECO1_DIR)/xcheck_files.f

$(ECO1_RTL) $(ECO1_DIR)/design.json $(ECO1_DIR)/xcheck_files.f: $(ECO1_SRC)/design.json ;

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.inputs
	$(call synth_command,$(ECO1_DIR),$(ECO1_RTL)) > $(ECO1_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO1_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|clock gates|synth.tcl:' $(ECO1_DIR)/synth.log

eco1-synth: $(ECO1_DIR)/synth.v

# ----------------------------------------------------------------------------
# Patch, route and views
# ----------------------------------------------------------------------------
$(ECO1_DIR)/eco_plan.txt: $(ECO1_DIR)/plan.inputs
	cd scripts/eco && $(PYTHON) plan.py $(abspath $(ECO1_START_NET)) $(abspath $(ECO1_DIR)/synth.v) \
	    $(ECO1_PLAN_LIBS) --prefix eco1 --exact $(ECO1_EXACT) --max-fanout $(ECO1_MAX_FANOUT) --out $(abspath $@) \
	    > $(abspath $(ECO1_DIR)/eco_plan.log) 2>&1 || { cat $(ECO1_DIR)/eco_plan.log; rm -f $@; exit 1; }
	@cat $(ECO1_DIR)/eco_plan.log

$(ECO1_DIR)/1_eco_patch.odb: $(ECO1_DIR)/1_eco_patch.inputs
	$(ECO1_ENV) SIGNOFF_MODE=flow TXE_ECO_START=$(ECO1_START) TXE_ECO_PLAN=$(ECO1_DIR)/eco_plan.txt \
	    $(PNR) $(FLOW_DIR)/eco_patch.tcl > $(ECO1_DIR)/1_eco_patch.log 2>&1 \
	    || { tail -30 $(ECO1_DIR)/1_eco_patch.log; exit 1; }
	@grep -h '^ECO\|^STAGE' $(ECO1_DIR)/1_eco_patch.log

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.inputs
	$(ECO1_ENV) SIGNOFF_MODE=flow TXE_ECO_STAGE=1_eco_patch \
	    $(PNR) $(FLOW_DIR)/eco_route.tcl > $(ECO1_DIR)/final.log 2>&1 \
	    || { tail -30 $(ECO1_DIR)/final.log; exit 1; }
	@grep -h '^FINISH\|^STAGE' $(ECO1_DIR)/final.log

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb

$(ECO1_DIR)/final_timing.rpt: $(ECO1_DIR)/final_report.inputs
	for mode in func shift; do \
	    $(ECO1_ENV) SIGNOFF_MODE=$$mode $(PNR) $(FLOW_DIR)/report_final.tcl > $(ECO1_DIR)/final_$$mode.log 2>&1 \
	        || { tail -30 $(ECO1_DIR)/final_$$mode.log; exit 1; }; \
	done
	grep -h '^REPORT' $(ECO1_DIR)/final_func.log $(ECO1_DIR)/final_shift.log | tee $@

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final_gds.inputs
	$(KLAYOUT) -zz -rd def=$(ECO1_DIR)/final.def -rd gds=$@ -rd tech=$(KIT_TECH) \
	    -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r scripts/write_gds.py \
	    > $(ECO1_DIR)/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/gds.log; exit 1; }
	@grep -h '^write_gds' $(ECO1_DIR)/gds.log

eco1-layout: $(ECO1_DIR)/final.def $(ECO1_DIR)/final_timing.rpt
eco1-gds: $(ECO1_DIR)/final.gds

# The new cells in red around the control unit, for doc/figures
$(ECO1_DIR)/eco_cells.png: $(ECO1_DIR)/final.def scripts/eco/picture.py
	$(PYTHON) scripts/eco/picture.py $(ECO1_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	    --new eco1_ --new u_csr.u_cfg_cdc.clear_pending --new u_csr.u_cfg_cdc.hold_clear \
	    --area 1650 1320 2060 1750 --out $@

eco1-picture: $(ECO1_DIR)/eco_cells.png
	cp $< doc/figures/txe_eco1_cells.png

# The routed netlist of the ECO against its patched RTL, from the new
# synthesis's stages
equiv-eco1: $(ECO1_DIR)/final.v $(ECO1_DIR)/synth.v
	$(MAKE) --no-print-directory equiv-layout EQUIV_RTL="$(ECO1_RTL)" LAYOUT_NET=$(ECO1_DIR)/final.v \
	    EQUIV_ROOT=$(realpath build)/txe_eco1 EQUIV_STAGES=$(ECO1_DIR)/synth_stages

# Slack through the new gates and into the new and changed registers, with
# the sign-off extraction of the ECO layout, one session for each corner
ECO1_ENDPOINTS = u_csr.u_cfg_cdc.clear_pending*/D u_csr.u_cfg_cdc.hold_clear*/D u_csr.u_cfg_cdc.dirty*/D \
                 u_csr.u_status_cdc.core_framing_error*/D u_csr.u_status_cdc.u_count_gate.u_cell/GATE

eco1-report: $(ECO1_DIR)/final.odb
	@mkdir -p $(ECO1_DIR)/checks
	@status=0; \
	for corner in slow fast; do \
	    spef=$$(ls $(ECO1_SIGNOFF_DIR)/parasitics/$${corner}_*.spef) || exit 1; \
	    for mode in func shift; do \
	        log=$(ECO1_DIR)/checks/eco_slack_$${mode}_$$corner.log; \
	        $(ECO1_ENV) SIGNOFF_MODE=$$mode TXE_CORNER=$$corner TXE_SPEF=$$spef TXE_ECO_PREFIX=eco1 \
	            TXE_ECO_ENDPOINTS='$(ECO1_ENDPOINTS)' $(PNR) $(FLOW_DIR)/eco_report.tcl > $$log 2>&1 || status=1; \
	        grep '^ECO_SLACK' $$log || { echo "FAIL  ECO slack: no figures in $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
ECO1_SIGNOFF_DIR = build/signoff/txe_eco1
ECO1_POWER_DIR   = build/power_eco1
ECO1_CHECKS      = CHECKS_DIR=$(ECO1_DIR)/checks CHECK_SYNTH_NET=$(ECO1_DIR)/synth.v \
                   FINAL_DEF=$(ECO1_DIR)/final.def FINAL_NET=$(ECO1_DIR)/final.v FINAL_GDS=$(ECO1_DIR)/final.gds \
                   XCHECK_FILES=$(ECO1_DIR)/xcheck_files.f XCHECK_RTL="$(ECO1_RTL)" \
                   CHECK_SPEF_DIR=$(ECO1_SIGNOFF_DIR)/parasitics

signoff-eco1: eco1-layout eco1-gds
	status=0; \
	$(MAKE) --no-print-directory views-eco1 || status=1; \
	$(SIGNOFF) run signoff/txe_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for run in idle quarter; do \
	    $(SIGNOFF) run signoff/txe_eco1.toml --only power -D activity=test=$$run -D window=$$run \
	        --out $(ECO1_POWER_DIR)/$$run -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(PYTHON) scripts/checks/power_ratio.py --full $(ECO1_SIGNOFF_DIR)/report.json \
	    --idle $(ECO1_POWER_DIR)/idle/report.json --quarter $(ECO1_POWER_DIR)/quarter/report.json || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/config.tcl --start $(BUILD_DIR)/2_scan_swap.def \
	    --routed $(ECO1_DIR)/final.def $(ECO1_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-views-sdc-eco1 || status=1; \
	$(MAKE) --no-print-directory check-views-eco1 || status=1; \
	$(MAKE) --no-print-directory report-sram $(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco1-report || status=1; \
	exit $$status

# CI: the ECO configuration's lock, design, bench and mutants on the patched sources
ci-eco1: eco1-src
	$(SIGNOFF) run signoff/txe_eco1.toml --only lock,design,bench,mutants --out $(CI_DIR)/eco1 -j $(SIGNOFF_JOBS)
