# ----------------------------------------------------------------------------
# tools.mk
# Tool command lines for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools and threads
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
SIM_THREADS   ?= 4
EQUIV_THREADS ?= 4

SYNTH      = gatesyn
PNR        = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
SIM        = poppy sim --threads $(SIM_THREADS)
SIM_BUILD  = poppy verilate
EQUIV      = eqcheck

TOOL_VERSIONS = gatesyn laypnr poppy eqcheck

# The router's summary line on global-route congestion, kept in the logs' excerpts
PNR_CONGESTION_MESSAGE = GRT-9010
# The router's warning that lists the nets it holds as they are, left out of excerpts
PNR_HELD_NETS_MESSAGE = DRT-9828

# Synthesis run: output folder, sources. The cell and defines come from
# TOP_CELL and SYNTH_DEFINES.
synth_command = $(if $(filter-out txe_top,$(TOP_CELL)),SYNTH_TOP=$(TOP_CELL) )$(if $(SYNTH_DEFINES),SYNTH_DEFINES='$(SYNTH_DEFINES)' )SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2)

# Simulation runs: file list, top, seed
sim_rtl   = $(SIM) -f $(1) --top $(2) --seed $(3)
sim_gates = $(SIM) -nospecify -f $(1) --top $(2) --seed $(3)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB    = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS      = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LIBS  = $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES   = constraints/txe.sdc

BUILD_DIR   = build/txe

# The cell and the defines of the build: the six-lane derivative sets them
TOP_CELL      ?= txe_top
SYNTH_DEFINES ?=
SYNTH_NET   = $(BUILD_DIR)/synth.v
SYNTH_LOG   = $(BUILD_DIR)/synth.log

# A stamp holds the hash of every input, so that synthesis runs again when
# their content changes and not when only their dates do.
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
SYNTH_STAMP  = $(BUILD_DIR)/synth.inputs

.PHONY: FORCE
FORCE:

$(SYNTH_STAMP): FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_NET)

$(SYNTH_NET): $(SYNTH_STAMP)
	$(call synth_command,$(BUILD_DIR),$(RTL_FILES)) \
	    > $(SYNTH_LOG) 2>&1 || { tail -40 $(SYNTH_LOG); exit 1; }
	grep -E 'FLOW-040|clock gates|synth.tcl:' $(SYNTH_LOG)

# ----------------------------------------------------------------------------
# Equivalence of netlists with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQUIV_ROOT = $(realpath build)/txe
comma     := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(CELL_LIB) $(MACRO_LIBS),'$(lib)'))
LAYOUT_NET ?= $(BUILD_DIR)/final.v
EQUIV_STAGES ?= $(BUILD_DIR)/synth_stages
EQUIV_RTL    ?= $(RTL_FILES)

# Arguments: folder, netlist, extra options of the reference
define equiv_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP_CELL) $(addprefix -D ,$(SYNTH_DEFINES)) --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) $(3) \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(EQUIV_RTL)
	@grep -h '^warning .*can pass the end' $(1)/in/findings.txt || true
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|^threads: .*|threads: $(EQUIV_THREADS)|' -e "s|'txe_top'|'$(TOP_CELL)'|" \
	    tools/eqcheck/job.yaml > $(1)/job.yaml
endef

.PHONY: equiv-synth equiv-layout
equiv-synth: $(SYNTH_NET)
	$(call equiv_run,$(EQUIV_ROOT)/equiv_synth,$(SYNTH_NET))
	cp $(SYNTH_NET) $(EQUIV_ROOT)/equiv_synth/in/netlist.v
	cd $(EQUIV_ROOT)/equiv_synth && $(EQUIV) --config job.yaml

# After stitching, scan_out carries the chains while the RTL ties it low, so
# it is taken off the reference and off a copy of the netlist.
equiv-layout: $(LAYOUT_NET)
	$(call equiv_run,$(EQUIV_ROOT)/equiv_layout,$(LAYOUT_NET),--remove-port scan_out)
	python3 tools/eqcheck/drop_port.py $(LAYOUT_NET) $(TOP_CELL) scan_out \
	    $(EQUIV_ROOT)/equiv_layout/in/netlist.v
	cd $(EQUIV_ROOT)/equiv_layout && $(EQUIV) --config job.yaml

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version | head -1; done
