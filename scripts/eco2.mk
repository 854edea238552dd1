# ----------------------------------------------------------------------------
# eco2.mk
# Metal-only ECO 2 on the routed release 1.2 database
# ----------------------------------------------------------------------------

ECO2_DIR       = build/txe_eco2
ECO2_SRC       = $(ECO2_DIR)/src
ECO2_PATCH     = eco/eco2.patch
ECO2_PLAN      = eco/eco2_plan.txt
ECO2_RTL       = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_START     = $(BUILD_DIR)/final.odb
ECO2_ENV       = TXE_BUILD=$(ECO2_DIR) TXE_NETLIST=$(ECO2_DIR)/synth.v TXE_SDC=$(SDC_FILES) \
                 TXE_HOOKS=$(LAYOUT_HOOKS) SIGNOFF_MODE=flow
ECO2_SOURCES   = $(ECO2_PATCH) design.json $(sort $(RTL_FILES) $(shell find tb tests -type f -not -path '*/__pycache__/*'))
ECO2_WIRES     = $(FLOW_DIR)/eco_wires.tcl $(FLOW_DIR)/eco_config.tcl

.PHONY: eco2-src eco2-synth eco2-layout eco2-gds eco2-picture eco2-report eco2-compare equiv-eco2 \
        signoff-eco2 signoff-eco2-run signoff-eco2-checks ci-eco2

# A step runs again when the content of one of its inputs changes
define eco2_stamp
$(ECO2_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(ECO2_DIR)
	@$(SHA) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco2_stamp,src,$(ECO2_SOURCES)))
$(eval $(call eco2_stamp,synth,$(ECO2_RTL) $(SDC_FILES) tools/synth.tcl))
$(eval $(call eco2_stamp,1_eco_spare,$(ECO2_START) $(ECO2_PLAN) $(FLOW_SETUP) $(FLOW_DIR)/eco_spare.tcl))
$(eval $(call eco2_stamp,2_eco_route,$(ECO2_DIR)/1_eco_spare.odb $(FLOW_SETUP) $(ECO2_WIRES) $(FLOW_DIR)/eco_metal_route.tcl))
$(eval $(call eco2_stamp,final,$(ECO2_DIR)/1_eco_spare.odb $(ECO2_DIR)/eco_wires.txt $(FLOW_SETUP) $(ECO2_WIRES) \
    $(FLOW_DIR)/eco_metal_splice.tcl))
$(eval $(call eco2_stamp,final_report,$(ECO2_DIR)/final.odb $(FLOW_SETUP) $(FLOW_DIR)/report_final.tcl))
$(eval $(call eco2_stamp,final_gds,$(ECO2_DIR)/final.def scripts/write_gds.py))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The patch applies to a copy, so that the release 1.2 sources stay as they
# are. The sign-off command reads the copy through a design file whose paths
# start at the project's root.
$(ECO2_SRC)/design.json: $(ECO2_DIR)/src.inputs
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb tests design.json $(ECO2_SRC)/
	patch -p1 -s -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) scripts/eco/design_paths.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $(ECO2_DIR)/design.json
	sed -e 's|^rtl/|$(ECO2_SRC)/rtl/|' -e 's|^tests/|$(ECO2_SRC)/tests/|' \
	    $(ECO2_SRC)/tests/xcheck/files.f > $(ECO2_DIR)/xcheck_files.f

$(ECO2_RTL) $(ECO2_DIR)/design.json $(ECO2_DIR)/xcheck_files.f: $(ECO2_SRC)/design.json ;

eco2-src: $(ECO2_SRC)/design.json

# The patched RTL's own netlist, against which equivalence proves the layout
$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.inputs
	$(call synth_command,$(ECO2_DIR),$(ECO2_RTL)) > $(ECO2_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO2_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|clock gates|synth.tcl:' $(ECO2_DIR)/synth.log

eco2-synth: $(ECO2_DIR)/synth.v

# ----------------------------------------------------------------------------
# Spares, routes and splice
# ----------------------------------------------------------------------------
$(ECO2_DIR)/1_eco_spare.odb $(ECO2_DIR)/eco_nets.txt &: $(ECO2_DIR)/1_eco_spare.inputs
	$(ECO2_ENV) TXE_ECO_START=$(ECO2_START) TXE_ECO_PLAN=$(ECO2_PLAN) \
	    $(PNR) $(FLOW_DIR)/eco_spare.tcl > $(ECO2_DIR)/1_eco_spare.log 2>&1 \
	    || { tail -30 $(ECO2_DIR)/1_eco_spare.log; exit 1; }
	@grep -h '^ECO\|^STAGE' $(ECO2_DIR)/1_eco_spare.log

# The router lists every held net in one warning line, which is left out here
$(ECO2_DIR)/eco_wires.txt: $(ECO2_DIR)/2_eco_route.inputs
	$(ECO2_ENV) $(PNR) $(FLOW_DIR)/eco_metal_route.tcl > $(ECO2_DIR)/2_eco_route.log 2>&1 \
	    || { grep -a -v '$(PNR_HELD_NETS_MESSAGE)' $(ECO2_DIR)/2_eco_route.log | tail -30; exit 1; }
	@grep -a -h '^ECO_ROUTE\|^STAGE' $(ECO2_DIR)/2_eco_route.log

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/final.inputs
	$(ECO2_ENV) $(PNR) $(FLOW_DIR)/eco_metal_splice.tcl > $(ECO2_DIR)/final.log 2>&1 \
	    || { tail -30 $(ECO2_DIR)/final.log; exit 1; }
	@grep -h '^SPLICE\|^FINISH\|^STAGE' $(ECO2_DIR)/final.log

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/final_timing.rpt: $(ECO2_DIR)/final_report.inputs
	for mode in func shift; do \
	    $(ECO2_ENV) SIGNOFF_MODE=$$mode $(PNR) $(FLOW_DIR)/report_final.tcl > $(ECO2_DIR)/final_$$mode.log 2>&1 \
	        || { tail -30 $(ECO2_DIR)/final_$$mode.log; exit 1; }; \
	done
	grep -h '^REPORT' $(ECO2_DIR)/final_func.log $(ECO2_DIR)/final_shift.log | tee $@

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final_gds.inputs
	$(KLAYOUT) -zz -rd def=$(ECO2_DIR)/final.def -rd gds=$@ -rd tech=$(KIT_TECH) \
	    -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -r scripts/write_gds.py \
	    > $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	@grep -h '^write_gds' $(ECO2_DIR)/gds.log

eco2-layout: $(ECO2_DIR)/final.def $(ECO2_DIR)/final_timing.rpt
eco2-gds: $(ECO2_DIR)/final.gds

# Nets and cells of the ECO layout against release 1.2's, from the two DEFs
eco2-compare: $(ECO2_DIR)/final.def
	@mkdir -p $(ECO2_DIR)/checks
	$(PYTHON) scripts/eco/metal_compare.py $(BUILD_DIR)/final.def $(ECO2_DIR)/final.def \
	    --nets $(ECO2_DIR)/eco_nets.txt > $(ECO2_DIR)/checks/compare.rpt 2>&1; \
	    status=$$?; cat $(ECO2_DIR)/checks/compare.rpt; exit $$status

# ----------------------------------------------------------------------------
# Equivalence, report and picture
# ----------------------------------------------------------------------------
# The routed netlist of the ECO against its patched RTL, from the new
# synthesis's stages
equiv-eco2: $(ECO2_DIR)/final.v $(ECO2_DIR)/synth.v
	$(MAKE) --no-print-directory equiv-layout EQUIV_RTL="$(ECO2_RTL)" LAYOUT_NET=$(ECO2_DIR)/final.v \
	    EQUIV_ROOT=$(realpath build)/txe_eco2 EQUIV_STAGES=$(ECO2_DIR)/synth_stages

# The comparison must fail on two doctored copies of the ECO layout: a point
# of a net outside the plan moved by 10 nm, and a Metal5 segment added to a
# planned net.
ECO2_FAULT = $(ECO2_DIR)/checks/compare_fault

define expect_compare_failure
	$(PYTHON) scripts/eco/metal_fault.py $(1) $(ECO2_DIR)/final.def $(ECO2_FAULT)/$(1).def --net $(2)
	@if $(PYTHON) scripts/eco/metal_compare.py $(BUILD_DIR)/final.def $(ECO2_FAULT)/$(1).def \
	    --nets $(ECO2_DIR)/eco_nets.txt > $(ECO2_FAULT)/$(1).log 2>&1; then \
	    cat $(ECO2_FAULT)/$(1).log; echo "eco2-compare-fault: $(1) passed"; exit 1; fi
	@cat $(ECO2_FAULT)/$(1).log
	@grep -qF '$(3)' $(ECO2_FAULT)/$(1).log || { echo "eco2-compare-fault: $(1) does not say '$(3)'"; exit 1; }
endef

eco2-compare-fault: $(ECO2_DIR)/final.def
	@mkdir -p $(ECO2_FAULT)
	$(call expect_compare_failure,neighbour,_035304_,FAIL  rerouted nets)
	$(call expect_compare_failure,metal5,eco2_rdata4_c,FAIL  frozen layers)
	rm -f $(ECO2_FAULT)/*.def
	@echo "eco2-compare-fault: both doctored layouts failed as expected"

# Slack through the rewired spares and into rdata[4], with sign-off's
# extraction of the ECO layout, one session for each corner
ECO2_SIGNOFF_DIR = build/signoff/txe_eco2
ECO2_CELLS       = spare_145_nand_0 spare_145_mux_0
ECO2_ENDPOINTS   = u_csr.s_axil_rdata[4]$$_DFFE_PP0P_/D

eco2-report: $(ECO2_DIR)/final.odb
	@mkdir -p $(ECO2_DIR)/checks
	@status=0; \
	for corner in slow fast; do \
	    spef=$$(ls $(ECO2_SIGNOFF_DIR)/parasitics/$${corner}_*.spef) || exit 1; \
	    for mode in func shift; do \
	        log=$(ECO2_DIR)/checks/eco_slack_$${mode}_$$corner.log; \
	        $(ECO2_ENV) SIGNOFF_MODE=$$mode TXE_CORNER=$$corner TXE_SPEF=$$spef TXE_ECO_CELLS='$(ECO2_CELLS)' \
	            TXE_ECO_ENDPOINTS='$(ECO2_ENDPOINTS)' $(PNR) $(FLOW_DIR)/eco_report.tcl > $$log 2>&1 || status=1; \
	        grep '^ECO_SLACK' $$log || { echo "FAIL  ECO slack: no figures in $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The two spares in red, the rest of their group and the other spares in
# teal, and the wires of the plan's nets by layer
$(ECO2_DIR)/eco_spares.png: $(ECO2_DIR)/final.def $(ECO2_DIR)/eco_nets.txt scripts/eco/picture.py
	$(PYTHON) scripts/eco/picture.py $(ECO2_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --new ,$(ECO2_CELLS)) --spare spare_ $(addprefix --net ,$(shell cat $(ECO2_DIR)/eco_nets.txt)) \
	    --area 1850 1570 1970 1675 --width 900 --out $@

eco2-picture: $(ECO2_DIR)/eco_spares.png
	cp $< doc/figures/txe_eco2_spares.png

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
ECO2_POWER_DIR = build/power_eco2
ECO2_CHECKS    = CHECKS_DIR=$(ECO2_DIR)/checks CHECK_SYNTH_NET=$(ECO2_DIR)/synth.v \
                 FINAL_DEF=$(ECO2_DIR)/final.def FINAL_NET=$(ECO2_DIR)/final.v FINAL_GDS=$(ECO2_DIR)/final.gds \
                 FINAL_ODB=$(ECO2_DIR)/final.odb XCHECK_FILES=$(ECO2_DIR)/xcheck_files.f XCHECK_RTL="$(ECO2_RTL)" \
                 CHECK_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics SPARE_PLAN=$(ECO2_PLAN)

# Every check runs, and the target fails if sign-off or any own check
# failed. The ECO layout's power is measured as release 1.2's, and its
# ceiling still fails (tb/pending).
signoff-eco2: eco2-layout eco2-gds eco2-src eco2-synth
	status=0; \
	$(MAKE) --no-print-directory views-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2-run || status=1; \
	$(MAKE) --no-print-directory signoff-eco2-checks || status=1; \
	exit $$status

signoff-eco2-run: eco2-layout eco2-gds eco2-src eco2-synth
	$(SIGNOFF) run signoff/txe_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-eco2-checks: eco2-layout eco2-gds eco2-src eco2-synth
	status=0; \
	$(MAKE) --no-print-directory power-runs-eco2 || status=1; \
	$(MAKE) --no-print-directory check-power-ratio POWER_FULL_REPORT=$(ECO2_SIGNOFF_DIR)/report.json \
	    POWER_IDLE_REPORT=$(ECO2_POWER_DIR)/idle/report.json \
	    POWER_QUARTER_REPORT=$(ECO2_POWER_DIR)/quarter/report.json || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO2_CHECKS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOW_DIR)/config.tcl --start $(BUILD_DIR)/2_scan_swap.def \
	    --routed $(ECO2_DIR)/final.def $(ECO2_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory eco2-compare || status=1; \
	$(MAKE) --no-print-directory eco2-compare-fault || status=1; \
	$(MAKE) --no-print-directory eco2-xor || status=1; \
	$(MAKE) --no-print-directory check-views-sdc-eco2 || status=1; \
	$(MAKE) --no-print-directory check-views-eco2 || status=1; \
	$(MAKE) --no-print-directory check-lef-release LEF_NEW=$(ECO2_VIEWS)/txe_top.lef CHECKS_DIR=$(ECO2_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory report-sram $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco2-report || status=1; \
	$(MAKE) --no-print-directory eco2-guard-faults || status=1; \
	$(MAKE) --no-print-directory eco2-ndr-spacing || status=1; \
	$(MAKE) --no-print-directory eco2-ndr-spacing-fault || status=1; \
	exit $$status

power-runs-eco2: eco2-layout eco2-gds eco2-src
	status=0; \
	for run in idle quarter; do \
	    $(SIGNOFF) run signoff/txe_eco2.toml --only power -D activity=test=$$run -D window=$$run \
	        --out $(ECO2_POWER_DIR)/$$run -j $(SIGNOFF_JOBS) > $(ECO2_POWER_DIR)_$$run.log 2>&1 || status=1; \
	done; \
	cat $(ECO2_POWER_DIR)_idle.log $(ECO2_POWER_DIR)_quarter.log; exit $$status

# CI: the ECO configuration's lock, design, bench and mutants on the patched
# sources, and the ECO stages on CI's own routed database
ci-eco2: eco2-src
	$(SIGNOFF) run signoff/txe_eco2.toml --only lock,design,bench --out $(CI_DIR)/eco2 -j $(SIGNOFF_JOBS)

# Masks: every layer of the ECO's GDS against release 1.2's. Only Metal1 to
# Metal4 and Via1 to Via3 may differ, and only inside the routing window.
eco2-xor: $(ECO2_DIR)/final.gds $(BUILD_DIR)/final.gds
	@mkdir -p $(ECO2_DIR)/checks
	$(PYTHON) scripts/eco/gds_xor.py $(BUILD_DIR)/final.gds $(ECO2_DIR)/final.gds \
	    --window $$(cat $(ECO2_DIR)/eco_window.txt) > $(ECO2_DIR)/checks/xor.rpt 2>&1; \
	    status=$$?; cat $(ECO2_DIR)/checks/xor.rpt; exit $$status

# The XOR must fail on a copy of the ECO's GDS with one Metal5 box added
eco2-xor-fault: $(ECO2_DIR)/final.gds $(BUILD_DIR)/final.gds
	@mkdir -p $(ECO2_FAULT)
	$(PYTHON) scripts/eco/gds_fault.py $(ECO2_DIR)/final.gds $(ECO2_FAULT)/metal5.gds --layer 67/0 \
	    --box $$(cat $(ECO2_DIR)/eco_window.txt)
	@if $(PYTHON) scripts/eco/gds_xor.py $(BUILD_DIR)/final.gds $(ECO2_FAULT)/metal5.gds \
	    --window $$(cat $(ECO2_DIR)/eco_window.txt) > $(ECO2_FAULT)/xor.log 2>&1; then \
	    cat $(ECO2_FAULT)/xor.log; echo "eco2-xor-fault: the doctored GDS passed"; exit 1; fi
	@cat $(ECO2_FAULT)/xor.log
	@grep -qF 'FAIL differs on a frozen layer' $(ECO2_FAULT)/xor.log \
	    || { echo "eco2-xor-fault: the report does not name the frozen layer"; exit 1; }
	rm -f $(ECO2_FAULT)/metal5.gds
	@echo "eco2-xor-fault: the added Metal5 box failed as expected"

# ----------------------------------------------------------------------------
# Release 1.2 base
# ----------------------------------------------------------------------------
# ECO 2's plan names release 1.2's nets, so the rebuilt routed DEF must equal
# release 1.2's byte for byte. The hash file is written once, from that
# layout, by release-def-hash.
RELEASE12_HASH = eco/release12_def.sha256

.PHONY: release-def-hash check-release-def check-release-def-fault

release-def-hash: $(BUILD_DIR)/final.def
	printf '# sha256 of the routed DEF of release 1.2 (build/txe/final.def, make layout at commit %s),\n# written by make release-def-hash on that layout\n%s  final.def\n' \
	    "$$(git rev-parse --short HEAD)" "$$($(SHA) $< | cut -d' ' -f1)" > $(RELEASE12_HASH)

# Arguments: DEF
define release_def_compare
	want=$$(grep -v '^#' $(RELEASE12_HASH) | cut -d' ' -f1); have=$$($(SHA) $(1) | cut -d' ' -f1); \
	if [ -n "$$want" ] && [ "$$want" = "$$have" ]; then echo "PASS  release 1.2 DEF: $(1) is byte-equal ($$have)"; \
	else echo "FAIL  release 1.2 DEF: $(1) has $$have, release 1.2 ${want:-no hash}"; exit 1; fi
endef

check-release-def: $(BUILD_DIR)/final.def
	@$(call release_def_compare,$<)

# A copy with one coordinate moved by one database unit must fail.
check-release-def-fault: $(BUILD_DIR)/final.def
	@mkdir -p $(ECO2_DIR)/checks
	sed '0,/^    - /s/( \([0-9]*\)0 /( \11 /' $< > $(ECO2_DIR)/checks/release_def_fault.def
	@if ( $(call release_def_compare,$(ECO2_DIR)/checks/release_def_fault.def) ); then \
	    echo "check-release-def-fault: the changed copy passed"; exit 1; fi
	rm -f $(ECO2_DIR)/checks/release_def_fault.def
	@echo "check-release-def-fault: the changed copy failed as expected"
