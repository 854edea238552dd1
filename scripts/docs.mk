# ----------------------------------------------------------------------------
# docs.mk
# Generated tables of the power and integration documents
# ----------------------------------------------------------------------------

PYTHON ?= python3

# Commit that the layout, sign-off and power runs were made on
DOC_COMMIT      ?= $(shell git rev-parse --short HEAD)

DOC_SIGNOFF_DIR ?= build/signoff/txe
DOC_POWER_DIR   ?= build/power
DOC_LAYOUT_DIR  ?= build/txe
DOC_VIEWS_DIR   ?= build/views

# The pin tables read the LEF once the views are built, and the routed DEF before.
DOC_LEF         ?= $(wildcard $(DOC_VIEWS_DIR)/$(TOP_CELL).lef)
DOC_ABSTRACT     = $(if $(DOC_LEF),--lef $(DOC_LEF))

# --draft writes the integration tables although hand-off views are missing.
DOC_FLAGS       ?=

.PHONY: power-doc excerpt

power-doc:
	$(PYTHON) scripts/power_tables.py --commit $(DOC_COMMIT) \
	    --full $(DOC_SIGNOFF_DIR) --quarter $(DOC_POWER_DIR)/quarter --idle $(DOC_POWER_DIR)/idle \
	    --layout $(DOC_LAYOUT_DIR)/final.def --out doc/power_tables.rst
	$(PYTHON) scripts/integration_tables.py --commit $(DOC_COMMIT) $(DOC_ABSTRACT) $(DOC_FLAGS) \
	    --report $(DOC_SIGNOFF_DIR)/report.json --checks $(DOC_LAYOUT_DIR)/checks \
	    --stitch-log $(DOC_LAYOUT_DIR)/5_scan_stitch.log --sources signoff/txe.sources.toml \
	    --def $(DOC_LAYOUT_DIR)/final.def --views $(DOC_VIEWS_DIR) --committed-views views \
	    --out doc/integration_tables.rst

# Slack tables and worst paths of one sign-off run
EXCERPT_SIGNOFF_DIR ?= build/signoff/txe
EXCERPT_TITLE       ?= 3. Slack and worst paths
EXCERPT_COMMIT      ?= $(DOC_COMMIT)
EXCERPT_OUT         ?= runs/signoff_excerpt.rst
EXCERPT_MARKER      ?= slack-and-paths

excerpt:
	$(PYTHON) scripts/signoff_excerpt.py --signoff $(EXCERPT_SIGNOFF_DIR) --title "$(EXCERPT_TITLE)" \
	    --commit $(EXCERPT_COMMIT) --out $(EXCERPT_OUT) --marker $(EXCERPT_MARKER)
