# =============================================================================
# views.mk
# Hand-off views for chip integration
# =============================================================================

VIEWS_FLOW     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
VIEWS_DIR      := build/views
VIEWS_WORK     := $(VIEWS_DIR)/work
VIEWS_SCRIPTS  := $(VIEWS_FLOW)/scripts/views
VIEWS_THREADS  := 2
PYTHON         ?= python3

# 'make views' builds the final database first. 'make views-only' takes the
# databases that VIEWS_ODB and VIEWS_GDS name as they are.
VIEWS_ODB      ?= build/flow/final.odb
VIEWS_GDS      ?= build/flow/final.gds
VIEWS_SDC      := $(VIEWS_FLOW)/constraints/aare_amsdu.sdc
VIEWS_DESIGN   := $(shell sed -n 's/^export DESIGN_NAME *= *//p' $(VIEWS_FLOW)/config.mk)

# ---- OpenROAD session -------------------------------------------------------

# Each session runs in the ORFS environment of the block (Liberty lists,
# extraction rules), with its own work folder under build/views.
#   $(1) script, $(2) log name
define views_run
VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
VIEWS_RUN="$(RUN)" \
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(VIEWS_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(VIEWS_WORK)/orfs) \
  NUM_CORES=$(VIEWS_THREADS) \
  RUN_SCRIPT=$(abspath $(VIEWS_SCRIPTS)/$(1)) \
  RUN_LOG_NAME_STEM=$(2) \
  run
endef

# ---- Targets ----------------------------------------------------------------

.PHONY: views views-only views-ss views-ff views-func views-shift views-abstract views-latency \
        views-copy views-check budgets views-budgets-ss views-budgets-ff

views: final
	$(VIEWS_MAKE) views-only

# Sessions run one after another, because the SDC sessions read the SPEF
# that the corner sessions write
views-only:
	rm -f $(VIEWS_DIR)/aare_amsdu* $(VIEWS_DIR)/bank_latency.csv
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_MAKE) views-ss views-ff views-func views-shift views-abstract views-copy views-latency \
	  views-check

views-ss views-ff: views-%:
	VIEWS_CORNER=$* $(call views_run,corner.tcl,corner_$*)

views-func views-shift: views-%:
	VIEWS_MODE=$* $(call views_run,sdc.tcl,sdc_$*)

# The port budgets timed on each model against the block's own timing at
# that corner, from the tables that the corner sessions wrote
budgets:
	status=0; \
	$(VIEWS_MAKE) views-budgets-ss || status=1; \
	$(VIEWS_MAKE) views-budgets-ff || status=1; \
	exit $$status

views-budgets-ss views-budgets-ff: views-budgets-%:
	VIEWS_CORNER=$* VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	DESIGN_NAME=$(VIEWS_DESIGN) sta -no_splash -no_init -threads 1 -exit $(VIEWS_SCRIPTS)/budgets.tcl \
	  2>&1 | tee $(VIEWS_WORK)/budgets_$*.log

views-abstract:
	$(call views_run,abstract.tcl,abstract)

views-copy:
	cp $(VIEWS_GDS) $(VIEWS_DIR)/aare_amsdu.gds

# The latency is simulated on the netlist that is handed off
views-latency:
	$(PYTHON) scripts/bank_latency.py --netlist $(VIEWS_DIR)/aare_amsdu.v --run "$(RUN)" \
	  --csv $(VIEWS_DIR)/bank_latency.csv --build $(VIEWS_WORK)/bank_latency

views-check:
	$(PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/aare_amsdu.lef $(VIEWS_ODB) \
	  --pins $(VIEWS_DIR)/aare_amsdu_pins.csv
	$(PYTHON) scripts/check_gds.py $(VIEWS_DIR)/aare_amsdu.gds $(VIEWS_ODB)
