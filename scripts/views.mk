# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block and their checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

# A second layout takes the same recipes with its own five folders and
# configuration, given on the command line.
VIEWS_LAYOUT    ?= $(BUILD_DIR)
VIEWS_CONFIG    ?= signoff/txe.toml
VIEWS_SIGNOFF   ?= build/signoff/views
VIEWS_DIR       ?= build/views
VIEWS_COMMITTED ?= views
VIEWS_THREADS   ?= 2

# Cell name of the views, for a part other than txe_top. The defaults add
# nothing, so the seven-lane levels keep their command lines.
views_cell_env    = $(if $(filter-out txe_top,$(TOP_CELL)),TXE_TOP=$(TOP_CELL) )
views_cell_option = $(if $(filter-out txe_top,$(TOP_CELL)), --cell $(TOP_CELL))

VIEWS_ODB       = $(VIEWS_LAYOUT)/final.odb
VIEWS_DEF       = $(VIEWS_LAYOUT)/final.def
VIEWS_GDS       = $(VIEWS_LAYOUT)/final.gds
VIEWS_SPEF_DIR  = $(VIEWS_SIGNOFF)/parasitics
VIEWS_TIMING    = $(VIEWS_SIGNOFF)/timing
VIEWS_WORK      = $(VIEWS_DIR)/work

# Short names of the sign-off corners
CORNER_slow = slow_1p08V_125C
CORNER_typ  = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C

VIEWS_MODES        = func shift
VIEWS_TIME_CORNERS = slow fast

VIEWS_SDC  = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIME_CORNERS),$(VIEWS_DIR)/$(TOP_CELL)_$(mode)_$(corner).sdc))
VIEWS_LIB  = $(foreach corner,$(VIEWS_TIME_CORNERS),$(VIEWS_DIR)/$(TOP_CELL)_$(corner)_late.lib $(VIEWS_DIR)/$(TOP_CELL)_$(corner)_early.lib)
VIEWS_SPEF = $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(TOP_CELL)_$(corner).spef)
VIEWS_TEXT = $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_LIB) $(VIEWS_SDC)
VIEWS_ALL  = $(VIEWS_DIR)/$(TOP_CELL).gds $(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_DIR)/$(TOP_CELL).pg.v $(VIEWS_SPEF) $(VIEWS_TEXT)

# Timing sessions run in the open timer that sign-off runs, since the layout
# tool's mean-arrival helper picked other reference registers than sign-off
# did. The open timer can't read the layout tool's database, so they read
# the routed DEF.
VIEWS_TIMER = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
timing_env  = $(views_cell_env)TXE_VIEWS_SIGNOFF=$(VIEWS_TIMING)/$(1) TXE_VIEWS_CORNER=$(CORNER_$(2)) \
              TXE_VIEWS_DEF=$(VIEWS_DEF) TXE_VIEWS_SPEF=$(VIEWS_DIR)/$(TOP_CELL)_$(2).spef

.PHONY: views views-signoff-inputs views-commit check-views check-views-sdc check-views-fault

views: $(VIEWS_ALL)

# ----------------------------------------------------------------------------
# Sign-off parasitics and timing
# ----------------------------------------------------------------------------
# The views take sign-off's own extraction, libraries and reference registers,
# so a sign-off run of the parasitics and slack checks alone goes first, in a
# folder of its own. A failed slack check is judged by the whole run, and
# here only the files that the views read must be there.
SIGNOFF ?= signoff
VIEWS_SIGNOFF_STAMP = $(VIEWS_SIGNOFF)/report.json
VIEWS_SIGNOFF_FILES = $(foreach corner,slow typ fast,$(VIEWS_SPEF_DIR)/$(CORNER_$(corner)).spef) \
                      $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIME_CORNERS),\
                          $(VIEWS_TIMING)/$(mode)/$(CORNER_$(corner))/sta.tcl $(VIEWS_TIMING)/$(mode)/$(CORNER_$(corner))/sta.tsv))

views-signoff-inputs: $(VIEWS_SIGNOFF_STAMP)

$(VIEWS_SIGNOFF_STAMP): $(VIEWS_DEF) $(VIEWS_GDS) $(SDC_FILES) $(VIEWS_CONFIG) signoff/txe_common.toml
	$(SIGNOFF) run $(VIEWS_CONFIG) --only parasitics,slack -D layout=$(VIEWS_LAYOUT) \
	    --out $(VIEWS_SIGNOFF) -j $(VIEWS_THREADS) || echo "views: sign-off parasitics and slack did not pass, see $(VIEWS_SIGNOFF)"
	@for file in $(VIEWS_SIGNOFF_FILES); do \
	    test -s $$file || { echo "views: sign-off did not write $$file"; rm -f $@; exit 1; }; \
	done
	@test -s $@ || { echo "views: sign-off did not write $@"; exit 1; }

# ----------------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(TOP_CELL).gds: $(VIEWS_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_WORK)/$(TOP_CELL).lef $(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_DIR)/$(TOP_CELL).pg.v &: $(VIEWS_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_WORK)
	$(views_cell_env)TXE_VIEWS_ODB=$(VIEWS_ODB) TXE_VIEWS_OUT=$(VIEWS_WORK) $(PNR) flow/views.tcl \
	    > $(VIEWS_WORK)/views.log 2>&1 || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	mv $(VIEWS_WORK)/$(TOP_CELL).v $(VIEWS_WORK)/$(TOP_CELL).pg.v $(VIEWS_DIR)/

$(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_DIR)/$(TOP_CELL).pg.v $(VIEWS_WORK)/$(TOP_CELL).lef: PNR_THREADS = $(VIEWS_THREADS)

$(VIEWS_DIR)/$(TOP_CELL).lef: $(VIEWS_WORK)/$(TOP_CELL).lef scripts/views/lef_view.py
	$(PYTHON) scripts/views/lef_view.py $< --out $@$(views_cell_option)

# The parasitics are sign-off's own extraction. A layout newer than them was
# never extracted, so the copy stops there.
define views_spef
$(VIEWS_DIR)/$(TOP_CELL)_$(1).spef: $(VIEWS_SIGNOFF_STAMP)
	@mkdir -p $$(dir $$@)
	@test ! $(VIEWS_DEF) -nt $(VIEWS_SPEF_DIR)/$(CORNER_$(1)).spef \
	    || { echo "views: $(VIEWS_DEF) is newer than sign-off's extraction, so run sign-off first"; exit 1; }
	cp $(VIEWS_SPEF_DIR)/$(CORNER_$(1)).spef $$@
endef
$(foreach corner,slow typ fast,$(eval $(call views_spef,$(corner))))

# ----------------------------------------------------------------------------
# Constraints and timing models
# ----------------------------------------------------------------------------

define views_sdc
$(VIEWS_DIR)/$(TOP_CELL)_$(1)_$(2).sdc: $(VIEWS_DEF) $(VIEWS_DIR)/$(TOP_CELL)_$(2).spef $(SDC_FILES) flow/handoff_sdc.tcl \
        flow/views_common.tcl scripts/views/handoff_sdc.py
	@mkdir -p $(VIEWS_WORK)
	$(call timing_env,$(1),$(2)) SIGNOFF_MODE=$(1) TXE_VIEWS_OUT=$(VIEWS_WORK)/$(TOP_CELL)_$(1)_$(2) \
	    $(VIEWS_TIMER) flow/handoff_sdc.tcl > $(VIEWS_WORK)/$(TOP_CELL)_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(TOP_CELL)_$(1)_$(2).log; exit 1; }
	$(PYTHON) scripts/views/handoff_sdc.py $(VIEWS_WORK)/$(TOP_CELL)_$(1)_$(2).raw --out $$@ --mode $(1) --corner $(CORNER_$(2))$(views_cell_option)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIME_CORNERS),$(eval $(call views_sdc,$(mode),$(corner)))))

$(VIEWS_WORK)/$(TOP_CELL)_func_%_model.sdc: $(VIEWS_DIR)/$(TOP_CELL)_func_%.sdc scripts/views/handoff_sdc.py
	$(PYTHON) scripts/views/handoff_sdc.py $(VIEWS_WORK)/$(TOP_CELL)_func_$*.raw --out $@ --mode func --corner $(CORNER_$*) \
	    --no-driving-cell --slews $(VIEWS_WORK)/$(TOP_CELL)_func_$*.slew$(views_cell_option)

# Both models of a corner come from one session: the model without derates
# and the flat port timing with and without them, which corrects its arcs.
# The parasitics are read once for each outside load, and the clock slews
# are swept inside, so that only the timing updates grow with them.
$(VIEWS_DIR)/$(TOP_CELL)_%_late.lib $(VIEWS_DIR)/$(TOP_CELL)_%_early.lib: $(VIEWS_WORK)/$(TOP_CELL)_func_%_model.sdc flow/liberty.tcl \
        flow/views_common.tcl scripts/views/liberty_view.py
	$(call timing_env,func,$*) TXE_VIEWS_SDC=$< TXE_VIEWS_OUT=$(VIEWS_WORK)/$(TOP_CELL)_$* \
	    $(VIEWS_TIMER) flow/liberty.tcl > $(VIEWS_WORK)/$(TOP_CELL)_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$(TOP_CELL)_$*.log; exit 1; }
	$(PYTHON) scripts/views/liberty_view.py $(VIEWS_WORK)/$(TOP_CELL)_$*.raw --timing $(VIEWS_WORK)/$(TOP_CELL)_$*.timing \
	    --sdc $< --corner $(CORNER_$*) --late $(VIEWS_DIR)/$(TOP_CELL)_$*_late.lib --early $(VIEWS_DIR)/$(TOP_CELL)_$*_early.lib$(views_cell_option)

.SECONDARY: $(VIEWS_WORK)/$(TOP_CELL)_func_slow_model.sdc $(VIEWS_WORK)/$(TOP_CELL)_func_fast_model.sdc

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------

# Views of an earlier naming are removed, since sign-off compares every
# committed view with a built one.
views-commit: $(VIEWS_TEXT)
	@mkdir -p $(VIEWS_COMMITTED)
	rm -f $(VIEWS_COMMITTED)/*.lef $(VIEWS_COMMITTED)/*.lib $(VIEWS_COMMITTED)/*.sdc
	cp $(VIEWS_TEXT) $(VIEWS_COMMITTED)/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

VIEWS_CHECK = $(VIEWS_DIR)/check

# The hand-off SDC, read alone on the routed netlist with the sign-off
# parasitics, against sign-off's slack at every endpoint. The func runs also
# give each input's worst path, which the model check takes.
define views_sdc_slack
$(VIEWS_CHECK)/sdc_$(1)_$(2).tsv: $(VIEWS_DIR)/$(TOP_CELL)_$(1)_$(2).sdc flow/endpoint_slack.tcl
	@mkdir -p $$(dir $$@)
	$(call timing_env,$(1),$(2)) TXE_VIEWS_SDC=$$< TXE_VIEWS_OUT=$$@ \
	    $(VIEWS_TIMER) flow/endpoint_slack.tcl > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIME_CORNERS),$(eval $(call views_sdc_slack,$(mode),$(corner)))))

check-views-sdc: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIME_CORNERS),$(VIEWS_CHECK)/sdc_$(mode)_$(corner).tsv))
	$(PYTHON) scripts/views/check_sdc.py \
	    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_TIME_CORNERS),\
	        --run $(mode)_$(corner) $(VIEWS_CHECK)/sdc_$(mode)_$(corner).tsv $(VIEWS_TIMING)/$(mode)/$(CORNER_$(corner))/sta.tsv)) \
	    > $(VIEWS_CHECK)/sdc.rpt; status=$$?; cat $(VIEWS_CHECK)/sdc.rpt; exit $$status

# Arguments: corner, late model, output, early model, SDC, port sweep,
# options of the wrapper
define model_timing
	@mkdir -p $(dir $(3))
	$(PYTHON) scripts/views/model_wrapper.py --netlist $(VIEWS_DIR)/$(TOP_CELL).v --sdc $(5) \
	    --model $(2) --verilog $(basename $(3)).v --out-sdc $(basename $(3)).sdc $(7)$(views_cell_option)
	$(views_cell_env)TXE_VIEWS_SIGNOFF=$(VIEWS_TIMING)/func TXE_VIEWS_CORNER=$(CORNER_$(1)) TXE_VIEWS_MODEL=$(2) TXE_VIEWS_MODEL_EARLY=$(4) \
	    TXE_VIEWS_LEF=$(VIEWS_DIR)/$(TOP_CELL).lef $(if $(6),TXE_VIEWS_SWEEP="$(6)") \
	    TXE_VIEWS_WRAPPER=$(basename $(3)).v TXE_VIEWS_SDC=$(basename $(3)).sdc TXE_VIEWS_OUT=$(3) \
	    $(VIEWS_TIMER) flow/model_timing.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
endef

$(VIEWS_CHECK)/model_%.tsv: $(VIEWS_DIR)/$(TOP_CELL)_%_late.lib $(VIEWS_DIR)/$(TOP_CELL)_%_early.lib $(VIEWS_DIR)/$(TOP_CELL).lef \
        $(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_DIR)/$(TOP_CELL)_func_%.sdc flow/model_timing.tcl scripts/views/model_wrapper.py
	$(call model_timing,$*,$<,$@,$(word 2,$^),$(VIEWS_DIR)/$(TOP_CELL)_func_$*.sdc)

# Port timing at other loads and input slews, flat and from the models.
# Both read the SDC that the models were written with, whose inputs have
# set slews in place of driving cells, since a driving cell keeps its own
# slew against set_input_transition. The SDC's own slews come first.
VIEWS_SWEEP = sdc/0.005 sdc/0.020 sdc/0.100 0.300/0.020

$(VIEWS_CHECK)/flat_sweep_%.tsv: $(VIEWS_WORK)/$(TOP_CELL)_func_%_model.sdc $(VIEWS_DIR)/$(TOP_CELL)_%.spef \
        flow/endpoint_slack.tcl flow/views_common.tcl
	@mkdir -p $(dir $@)
	$(call timing_env,func,$*) TXE_VIEWS_SDC=$< TXE_VIEWS_SWEEP="$(VIEWS_SWEEP)" TXE_VIEWS_OUT=$@ \
	    $(VIEWS_TIMER) flow/endpoint_slack.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(VIEWS_CHECK)/model_sweep_%.tsv: $(VIEWS_DIR)/$(TOP_CELL)_%_late.lib $(VIEWS_DIR)/$(TOP_CELL)_%_early.lib $(VIEWS_DIR)/$(TOP_CELL).lef \
        $(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_WORK)/$(TOP_CELL)_func_%_model.sdc flow/model_timing.tcl flow/views_common.tcl \
        scripts/views/model_wrapper.py
	$(call model_timing,$*,$<,$@,$(word 2,$^),$(word 5,$^),$(VIEWS_SWEEP))

views_sweep_options = $(foreach corner,$(VIEWS_TIME_CORNERS),--sweep $(corner) $(VIEWS_CHECK)/model_sweep_$(corner).tsv \
    $(VIEWS_CHECK)/flat_sweep_$(corner).tsv $(VIEWS_DIR)/$(TOP_CELL)_$(corner)_late.lib $(VIEWS_DIR)/$(TOP_CELL)_$(corner)_early.lib)

# Port timing at two slews on both clock ports, the SDC's and
# VIEWS_CLOCK_SLEW, at the SDC's input slews and load. Both runs take the
# budgets as fixed delays at the clock ports, as the chip sees them, because
# a budget counted from a register inside the block moves with its tree and
# would hide a model that does not.
VIEWS_CLOCK_SLEW  ?= 0.300
VIEWS_CLOCK_SLEWS  = sdc $(VIEWS_CLOCK_SLEW)
VIEWS_CLOCK_SWEEP  = sdc/0.020
clock_slew_option  = $(if $(filter-out sdc,$(1)),--clock-slew $(1))

define views_clock_slew
$(VIEWS_CHECK)/clock_flat_$(1)_$(2).tsv: $(VIEWS_DIR)/$(TOP_CELL)_$(1)_late.lib $(VIEWS_WORK)/$(TOP_CELL)_func_$(1)_model.sdc \
        $(VIEWS_DIR)/$(TOP_CELL)_$(1).spef $(VIEWS_DIR)/$(TOP_CELL).v flow/endpoint_slack.tcl flow/views_common.tcl \
        scripts/views/model_wrapper.py
	@mkdir -p $$(dir $$@)
	$(PYTHON) scripts/views/model_wrapper.py --netlist $(VIEWS_DIR)/$(TOP_CELL).v --sdc $(VIEWS_WORK)/$(TOP_CELL)_func_$(1)_model.sdc \
	    --model $$< --verilog $$(basename $$@).v --out-sdc $$(basename $$@).wrapper.sdc \
	    --flat-sdc $$(basename $$@).sdc $(call clock_slew_option,$(2))$(views_cell_option)
	$(call timing_env,func,$(1)) TXE_VIEWS_SDC=$$(basename $$@).sdc TXE_VIEWS_SWEEP="$(VIEWS_CLOCK_SWEEP)" \
	    TXE_VIEWS_OUT=$$@ $(VIEWS_TIMER) flow/endpoint_slack.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; exit 1; }

$(VIEWS_CHECK)/clock_model_$(1)_$(2).tsv: $(VIEWS_DIR)/$(TOP_CELL)_$(1)_late.lib $(VIEWS_DIR)/$(TOP_CELL)_$(1)_early.lib \
        $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_DIR)/$(TOP_CELL).v $(VIEWS_WORK)/$(TOP_CELL)_func_$(1)_model.sdc flow/model_timing.tcl \
        flow/views_common.tcl scripts/views/model_wrapper.py
	$$(call model_timing,$(1),$$<,$$@,$$(word 2,$$^),$$(word 5,$$^),$(VIEWS_CLOCK_SWEEP),$(call clock_slew_option,$(2)))
endef
$(foreach corner,$(VIEWS_TIME_CORNERS),$(foreach slew,$(VIEWS_CLOCK_SLEWS),$(eval $(call views_clock_slew,$(corner),$(slew)))))

VIEWS_CLOCK_FILES   = $(foreach corner,$(VIEWS_TIME_CORNERS),$(foreach slew,$(VIEWS_CLOCK_SLEWS),\
                          $(VIEWS_CHECK)/clock_model_$(corner)_$(slew).tsv $(VIEWS_CHECK)/clock_flat_$(corner)_$(slew).tsv))
views_clock_options = $(foreach corner,$(VIEWS_TIME_CORNERS),$(foreach slew,$(VIEWS_CLOCK_SLEWS),\
    --clock $(corner) $(slew) $(VIEWS_CHECK)/clock_model_$(corner)_$(slew).tsv $(VIEWS_CHECK)/clock_flat_$(corner)_$(slew).tsv \
    $(VIEWS_DIR)/$(TOP_CELL)_$(corner)_late.lib $(VIEWS_DIR)/$(TOP_CELL)_$(corner)_early.lib))

# Inputs without a constraint arc must be listed, with their reason, in the
# integration notes.
VIEWS_UNTIMED_LIST ?= doc/integration.rst

check-views: $(VIEWS_DIR)/$(TOP_CELL).lef $(foreach corner,$(VIEWS_TIME_CORNERS),$(VIEWS_CHECK)/model_$(corner).tsv \
        $(VIEWS_CHECK)/sdc_func_$(corner).tsv $(VIEWS_CHECK)/model_sweep_$(corner).tsv \
        $(VIEWS_CHECK)/flat_sweep_$(corner).tsv) $(VIEWS_CLOCK_FILES) $(VIEWS_UNTIMED_LIST)
	$(PYTHON) scripts/check_views.py --lef $(VIEWS_DIR)/$(TOP_CELL).lef --def $(VIEWS_DEF) \
	    $(foreach corner,$(VIEWS_TIME_CORNERS),\
	        --model $(corner) $(VIEWS_CHECK)/model_$(corner).tsv $(VIEWS_TIMING)/func/$(CORNER_$(corner))/sta.tsv \
	            $(VIEWS_CHECK)/sdc_func_$(corner).tsv) \
	    $(views_sweep_options) $(views_clock_options) --untimed-list $(VIEWS_UNTIMED_LIST) \
	    > $(VIEWS_CHECK)/views.rpt; status=$$?; cat $(VIEWS_CHECK)/views.rpt; exit $$status

.SECONDARY: $(foreach corner,$(VIEWS_TIME_CORNERS),$(VIEWS_CHECK)/flat_sweep_$(corner).tsv) $(VIEWS_CLOCK_FILES)

# The check must fail on each of five changed views:
#   the DMA stream's clock-to-output arcs of the slow late model, 0.2 ns longer
#   the DCT link's, steeper with load and equal at the SDC's load
#   the front-end stream's setup constraints at the SDC's input slew alone
#   the same constraints over the clock slew alone, with a slope flat timing lacks
#   one pin rectangle of the abstract
# and on a copy of the integration notes without one input's reason.
VIEWS_FAULT     = $(VIEWS_DIR)/fault
SLOW_LATE       = $(VIEWS_DIR)/$(TOP_CELL)_slow_late.lib
SLOW_EARLY      = $(VIEWS_DIR)/$(TOP_CELL)_slow_early.lib
SLOW_MODEL_SDC  = $(VIEWS_WORK)/$(TOP_CELL)_func_slow_model.sdc
SLOW_FLAT_SWEEP = $(VIEWS_CHECK)/flat_sweep_slow.tsv

SLOW_FLAT_CLOCK = $(VIEWS_CHECK)/clock_flat_slow_sdc.tsv
comma           = ,

check-views-fault: $(SLOW_LATE) $(SLOW_EARLY) $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_CHECK)/model_slow.tsv $(SLOW_FLAT_SWEEP) \
        $(SLOW_FLAT_CLOCK) $(VIEWS_CHECK)/clock_model_slow_sdc.tsv $(VIEWS_CHECK)/sdc_func_slow.tsv $(VIEWS_UNTIMED_LIST)
	@mkdir -p $(VIEWS_FAULT)/load $(VIEWS_FAULT)/slew $(VIEWS_FAULT)/clock
	$(PYTHON) scripts/views/change_view.py arc $(SLOW_LATE) $(VIEWS_FAULT)/$(TOP_CELL)_slow_late.lib
	$(call model_timing,slow,$(VIEWS_FAULT)/$(TOP_CELL)_slow_late.lib,$(VIEWS_FAULT)/model_slow.tsv,$(SLOW_EARLY),$(VIEWS_DIR)/$(TOP_CELL)_func_slow.sdc)
	$(PYTHON) scripts/views/change_view.py load $(SLOW_LATE) $(VIEWS_FAULT)/load/$(TOP_CELL)_slow_late.lib
	$(call model_timing,slow,$(VIEWS_FAULT)/load/$(TOP_CELL)_slow_late.lib,$(VIEWS_FAULT)/load/model_sweep_slow.tsv,$(SLOW_EARLY),$(SLOW_MODEL_SDC),$(VIEWS_SWEEP))
	$(PYTHON) scripts/views/change_view.py slew $(SLOW_LATE) $(VIEWS_FAULT)/slew/$(TOP_CELL)_slow_late.lib --sdc $(SLOW_MODEL_SDC)
	$(call model_timing,slow,$(VIEWS_FAULT)/slew/$(TOP_CELL)_slow_late.lib,$(VIEWS_FAULT)/slew/model_sweep_slow.tsv,$(SLOW_EARLY),$(SLOW_MODEL_SDC),$(VIEWS_SWEEP))
	$(PYTHON) scripts/views/change_view.py clock $(SLOW_LATE) $(VIEWS_FAULT)/clock/$(TOP_CELL)_slow_late.lib --sdc $(SLOW_MODEL_SDC)
	$(call model_timing,slow,$(VIEWS_FAULT)/clock/$(TOP_CELL)_slow_late.lib,$(VIEWS_FAULT)/clock/clock_model_slow_sdc.tsv,$(SLOW_EARLY),$(SLOW_MODEL_SDC),$(VIEWS_CLOCK_SWEEP))
	$(PYTHON) scripts/views/change_view.py pin $(VIEWS_DIR)/$(TOP_CELL).lef $(VIEWS_FAULT)/$(TOP_CELL).lef
	$(call expect_failure,FAIL slow DMA stream output setup,$(VIEWS_FAULT)/model.rpt,\
	    --model slow $(VIEWS_FAULT)/model_slow.tsv $(VIEWS_TIMING)/func/$(CORNER_slow)/sta.tsv $(VIEWS_CHECK)/sdc_func_slow.tsv)
	$(call expect_failure,FAIL slow DCT link output setup at load 100 fF,$(VIEWS_FAULT)/load.rpt,\
	    --sweep slow $(VIEWS_FAULT)/load/model_sweep_slow.tsv $(SLOW_FLAT_SWEEP) $(VIEWS_FAULT)/load/$(TOP_CELL)_slow_late.lib $(SLOW_EARLY))
	$(call expect_failure,FAIL slow front-end stream input setup at slew 300 ps,$(VIEWS_FAULT)/slew.rpt,\
	    --sweep slow $(VIEWS_FAULT)/slew/model_sweep_slow.tsv $(SLOW_FLAT_SWEEP) $(VIEWS_FAULT)/slew/$(TOP_CELL)_slow_late.lib $(SLOW_EARLY))
	$(call expect_failure,FAIL slow front-end stream input setup at clock SDC,$(VIEWS_FAULT)/clock.rpt,\
	    --clock slow sdc $(VIEWS_FAULT)/clock/clock_model_slow_sdc.tsv $(SLOW_FLAT_CLOCK) \
	    $(VIEWS_FAULT)/clock/$(TOP_CELL)_slow_late.lib $(SLOW_EARLY))
	$(call expect_failure,FAIL LEF pin s_pix_tdata[0],$(VIEWS_FAULT)/lef.rpt,\
	    --lef $(VIEWS_FAULT)/$(TOP_CELL).lef --def $(VIEWS_DEF))
	grep -vF '``s_axil_wstrb[3:2]``' $(VIEWS_UNTIMED_LIST) > $(VIEWS_FAULT)/untimed_list.rst
	$(call expect_failure,FAIL slow input s_axil_wstrb[3] has no setup or hold arc$(comma) and is not listed,\
	    $(VIEWS_FAULT)/untimed.rpt,--clock slow sdc $(VIEWS_CHECK)/clock_model_slow_sdc.tsv $(SLOW_FLAT_CLOCK) \
	    $(SLOW_LATE) $(SLOW_EARLY) --untimed-list $(VIEWS_FAULT)/untimed_list.rst)
	@echo "check-views-fault: all five changed views and the changed list failed as expected"

# Arguments: expected line, report, options of the check
define expect_failure
	if $(PYTHON) scripts/check_views.py $(3) > $(2) 2>&1; then cat $(2); echo "check-views-fault: $(2) passed"; exit 1; fi
	cat $(2)
	grep -qF '$(1)' $(2) || { echo "check-views-fault: $(2) does not say '$(1)'"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
# The metal-only ECO layout's views take the recipes above with its own
# folders and sign-off configuration. views-eco2 builds them, and
# views-commit-eco2, check-views-eco2, check-views-sdc-eco2 and
# check-views-fault-eco2 follow their release 1.2 namesakes.
ECO2_LAYOUT    ?= build/txe_eco2
ECO2_CONFIG    ?= signoff/txe_eco2.toml
ECO2_SIGNOFF   ?= build/signoff/views_eco2
ECO2_VIEWS     ?= build/views_eco2
ECO2_COMMITTED ?= views/eco2

VIEWS_ECO2_TARGETS = views-eco2 views-commit-eco2 check-views-eco2 check-views-sdc-eco2 check-views-fault-eco2

.PHONY: $(VIEWS_ECO2_TARGETS)

$(VIEWS_ECO2_TARGETS):
	$(MAKE) --no-print-directory $(patsubst %-eco2,%,$@) VIEWS_LAYOUT=$(ECO2_LAYOUT) VIEWS_CONFIG=$(ECO2_CONFIG) \
	    VIEWS_SIGNOFF=$(ECO2_SIGNOFF) VIEWS_DIR=$(ECO2_VIEWS) VIEWS_COMMITTED=$(ECO2_COMMITTED)
