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
VIEWS_LATENCY  := runs/bank_latency.csv

# ---- OpenROAD session -------------------------------------------------------

# Each session runs in the ORFS environment of the block (Liberty lists,
# extraction rules), with its own work folder under build/views.
#   $(1) script, $(2) log name
define views_run
VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(VIEWS_FLOW)/config.mk) \
  WORK_HOME=$(abspath $(VIEWS_WORK)/orfs) \
  NUM_CORES=$(VIEWS_THREADS) \
  RUN_SCRIPT=$(abspath $(VIEWS_SCRIPTS)/$(1)) \
  RUN_LOG_NAME_STEM=$(2) \
  run
endef

# ---- Targets ----------------------------------------------------------------

.PHONY: views views-only views-ss views-ff views-abstract views-copy

views: final
	$(VIEWS_MAKE) views-only

views-only:
	rm -f $(VIEWS_DIR)/aare_amsdu* $(VIEWS_DIR)/bank_latency.csv
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_MAKE) views-ss views-ff views-abstract views-copy
	$(PYTHON) scripts/check_abstract.py $(VIEWS_DIR)/aare_amsdu.lef $(VIEWS_ODB) \
	  --pins $(VIEWS_DIR)/aare_amsdu_pins.csv

views-ss views-ff: views-%:
	VIEWS_CORNER=$* $(call views_run,corner.tcl,corner_$*)

views-abstract:
	$(call views_run,abstract.tcl,abstract)

views-copy:
	cp $(VIEWS_GDS) $(VIEWS_DIR)/aare_amsdu.gds
	cp $(VIEWS_LATENCY) $(VIEWS_DIR)/bank_latency.csv
