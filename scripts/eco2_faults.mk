# ----------------------------------------------------------------------------
# eco2_faults.mk
# ECO 2 stage guard faults and clock spacing check
# ----------------------------------------------------------------------------

ECO2_GUARD_DIR ?= $(ECO2_DIR)/checks/guard_faults
ECO2_NDR_DIR   ?= $(ECO2_DIR)/checks
ECO2_NDR_FAULT ?= $(ECO2_DIR)/checks/ndr_fault
KIT_TECH_LEF    = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

# A band of routing obstructions between the control unit's cells and group
# 145, in um. It runs 5 um past both ends of the window, so that the plan's
# nets can only cross it outside the window.
ECO2_GUARD_OBSTRUCTION = 1913.0 1564.0 1923.5 1679.0

.PHONY: eco2-guard-faults eco2-ndr-spacing eco2-ndr-spacing-fault

# ----------------------------------------------------------------------------
# Stage guards
# ----------------------------------------------------------------------------
# Arguments: case, stage script, the stage's own message, extra environment.
# The stage must exit non-zero and its log must hold the message.
define expect_guard_failure
	@log=$(ECO2_GUARD_DIR)/$(1)/stage.log; \
	if $(ECO2_ENV) TXE_BUILD=$(ECO2_GUARD_DIR)/$(1) $(4) $(PNR) $(FLOW_DIR)/$(2) > $$log 2>&1; then \
	    echo "eco2-guard-faults: $(1) passed $(2)"; exit 1; fi; \
	found=$$(grep -a -m 1 -F "$(3)" $$log) || { tail -20 $$log; \
	    echo "eco2-guard-faults: $(1) stopped without \"$(3)\""; exit 1; }; \
	printf 'eco2-guard-faults: %-8s stopped as expected: %s\n' $(1) "$$found"
endef

plan_env = TXE_ECO_START=$(ECO2_START) TXE_ECO_PLAN=$(ECO2_GUARD_DIR)/$(1)/plan.txt

# Arguments: case, doctoring options
define doctor_database
	mkdir -p $(ECO2_GUARD_DIR)/$(1)
	$(PYTHON) scripts/eco/guard_faults.py database $(ECO2_GUARD_DIR)/start/1_eco_spare.odb \
	    $(ECO2_GUARD_DIR)/$(1)/1_eco_spare.odb --script $(ECO2_GUARD_DIR)/$(1)/doctor.tcl $(2)
	$(ECO2_ENV) TXE_BUILD=$(ECO2_GUARD_DIR)/$(1) $(PNR) $(ECO2_GUARD_DIR)/$(1)/doctor.tcl \
	    > $(ECO2_GUARD_DIR)/$(1)/doctor.log 2>&1 || { tail -20 $(ECO2_GUARD_DIR)/$(1)/doctor.log; exit 1; }
	@grep -a '^DOCTOR' $(ECO2_GUARD_DIR)/$(1)/doctor.log
	cp $(ECO2_GUARD_DIR)/start/eco_nets.txt $(ECO2_GUARD_DIR)/$(1)/
endef

# The start database is read as it stands, so that this target never
# rebuilds release 1.2.
eco2-guard-faults:
	@test -f $(ECO2_START) || { echo "eco2-guard-faults: no $(ECO2_START)"; exit 1; }
	rm -rf $(ECO2_GUARD_DIR)
	mkdir -p $(addprefix $(ECO2_GUARD_DIR)/,start resize move readback)

# Committed plan, which both stages must pass
	$(ECO2_ENV) TXE_BUILD=$(ECO2_GUARD_DIR)/start TXE_ECO_START=$(ECO2_START) TXE_ECO_PLAN=$(ECO2_PLAN) \
	    $(PNR) $(FLOW_DIR)/eco_spare.tcl > $(ECO2_GUARD_DIR)/start/1_eco_spare.log 2>&1 \
	    || { tail -20 $(ECO2_GUARD_DIR)/start/1_eco_spare.log; exit 1; }
	$(ECO2_ENV) TXE_BUILD=$(ECO2_GUARD_DIR)/start $(PNR) $(FLOW_DIR)/eco_metal_route.tcl \
	    > $(ECO2_GUARD_DIR)/start/2_eco_route.log 2>&1 \
	    || { grep -a -v '$(PNR_HELD_NETS_MESSAGE)' $(ECO2_GUARD_DIR)/start/2_eco_route.log | tail -20; exit 1; }
	@grep -a -h '^ECO nets\|^ECO_ROUTE window\|^ECO_ROUTE router' $(ECO2_GUARD_DIR)/start/*.log

# Plan lines that resize and move a spare
	$(PYTHON) scripts/eco/guard_faults.py plan $(ECO2_PLAN) $(ECO2_GUARD_DIR)/resize/plan.txt \
	    --line "resize spare_145_nand_0 sg13g2_nand2_2"
	$(call expect_guard_failure,resize,eco_spare.tcl,cannot read plan line 'resize,$(call plan_env,resize))
	$(PYTHON) scripts/eco/guard_faults.py plan $(ECO2_PLAN) $(ECO2_GUARD_DIR)/move/plan.txt \
	    --line "move spare_145_nand_0 1935.36 1645.92"
	$(call expect_guard_failure,move,eco_spare.tcl,cannot read plan line 'move,$(call plan_env,move))

# A planned net with a Metal5 wire, and obstructions that force the routes
# out of the window
	$(call doctor_database,metal5,--metal5 eco2_rdata4_c)
	$(call expect_guard_failure,metal5,eco_metal_route.tcl,ECO_ROUTE FAULT eco2_rdata4_c has a shape on Metal5)
	$(call doctor_database,window,--obstruction $(ECO2_GUARD_OBSTRUCTION))
	$(call expect_guard_failure,window,eco_metal_route.tcl,leaves the window)

# A wire that reads back differently
	ln -s $(abspath $(ECO2_GUARD_DIR)/start/1_eco_spare.odb) $(ECO2_GUARD_DIR)/readback/1_eco_spare.odb
	cp $(ECO2_GUARD_DIR)/start/eco_nets.txt $(ECO2_GUARD_DIR)/readback/
	$(PYTHON) scripts/eco/guard_faults.py wires $(ECO2_GUARD_DIR)/start/eco_wires.txt \
	    $(ECO2_GUARD_DIR)/readback/eco_wires.txt --net eco2_info_read_n
	$(call expect_guard_failure,readback,eco_metal_splice.tcl,SPLICE FAULT eco2_info_read_n reads back differently)

	rm -f $(ECO2_GUARD_DIR)/*/*.odb
	@echo "eco2-guard-faults: all five doctored inputs stopped their stage"

# ----------------------------------------------------------------------------
# Spacing to clock nets with a non-default rule
# ----------------------------------------------------------------------------
# The report lists every pair of ruled net and layer, closest first. Only
# its head and verdict are shown.
eco2-ndr-spacing:
	@mkdir -p $(ECO2_NDR_DIR)
	$(PYTHON) scripts/eco/ndr_spacing.py $(ECO2_DIR)/final.def --lef $(KIT_TECH_LEF) \
	    --nets $(ECO2_DIR)/eco_nets.txt > $(ECO2_NDR_DIR)/ndr_spacing.rpt 2>&1; \
	    status=$$?; head -n 14 $(ECO2_NDR_DIR)/ndr_spacing.rpt; tail -n 1 $(ECO2_NDR_DIR)/ndr_spacing.rpt; exit $$status

# The check must fail on a copy of the ECO layout in which a planned net's
# segment runs beside a clock net, clear of the layer's spacing but closer
# than the rule's.
eco2-ndr-spacing-fault:
	@mkdir -p $(ECO2_NDR_FAULT)
	$(PYTHON) scripts/eco/ndr_fault.py $(ECO2_DIR)/final.def $(ECO2_NDR_FAULT)/final.def --lef $(KIT_TECH_LEF) \
	    --nets $(ECO2_DIR)/eco_nets.txt
	@status=0; $(PYTHON) scripts/eco/ndr_spacing.py $(ECO2_NDR_FAULT)/final.def --lef $(KIT_TECH_LEF) \
	    --nets $(ECO2_DIR)/eco_nets.txt > $(ECO2_NDR_FAULT)/ndr_spacing.rpt 2>&1 || status=$$?; \
	head -n 10 $(ECO2_NDR_FAULT)/ndr_spacing.rpt; tail -n 1 $(ECO2_NDR_FAULT)/ndr_spacing.rpt; \
	if [ $$status -ne 1 ]; then echo "eco2-ndr-spacing-fault: the check exited $$status, not 1"; exit 1; fi
	@grep -qF 'FAIL  spacing to rule' $(ECO2_NDR_FAULT)/ndr_spacing.rpt \
	    || { echo "eco2-ndr-spacing-fault: the report names no shortfall"; exit 1; }
	rm -f $(ECO2_NDR_FAULT)/final.def
	@echo "eco2-ndr-spacing-fault: the doctored layout failed as expected"
