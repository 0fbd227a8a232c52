# =============================================================================
# Makefile
# Build, check and sign off Aare-AMSDU
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
CONFIG        := signoff/aare_amsdu.toml
SIGNOFF       := signoff run $(CONFIG)
SIGNOFF_OUT   := build/signoff
SIGNOFF_FLAGS ?=
PYTHON        ?= python3
RUN           ?=

.PHONY: help ci test cases-index bench bench12 mutants coverage function model early \
        check-floorplan check-layout maps picture fourstate latency mutant-proof arbiter-proof units rtl-equiv targets scan-shift checks \
        ir ir-power ir-grid signoff docs

help:
	@echo "make ci          what CI runs: bench, mutants, unit benches, flow to placement, early sign-off, floorplan check"
	@echo "make bench       bench on the RTL (signoff groups lock, design, bench)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make place       synthesis, floorplan and global placement"
	@echo "make signoff     every stage to GDS, the full sign-off and the project's own checks"

# ---- Function ---------------------------------------------------------------

# The bench runs the cases that tests/cases/index.txt names
cases-index:
	$(PYTHON) model/make_cases.py --check

bench: cases-index
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The bench at 12 banks against the specification's rates for that size,
# since sign-off builds the design at its default of 16
bench12:
	$(PYTHON) scripts/bench_12_banks.py

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_OUT)/coverage

function: cases-index
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

model:
	$(MAKE) -C model model

# ---- Implementation ---------------------------------------------------------

include flow/flow.mk
include flow/views.mk

early: place
	$(SIGNOFF) --early build/flow/place.odb --out $(SIGNOFF_OUT)/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py build/flow/place.odb flow/config.mk --floorplan build/flow/floorplan.odb

# The same check on the routed block also finds wires on the reserved M7
# tracks
check-layout: final
	$(PYTHON) scripts/check_floorplan.py build/flow/final.odb flow/config.mk --floorplan build/flow/floorplan.odb

# Congestion and cell density maps of the global-route database, with their
# fullest 10 um bins
maps: grt
	mkdir -p build/maps
	openroad -python -exit scripts/congestion_map.py build/flow/grt.odb build/maps/congestion.png | tee build/maps/congestion.txt
	openroad -python -exit scripts/density_map.py build/flow/grt.odb build/maps/density.png | tee build/maps/density.txt

# Routed layout picture for runs/, scaled from the flow's final report
picture: final
	convert $(FLOW_WORK)/reports/asap7/aare_amsdu/base/final_routing.webp.png -resize 800x -colors 64 PNG8:build/route.png

# ---- Project checks ---------------------------------------------------------

fourstate:
	$(PYTHON) scripts/fourstate_sim.py --elaborate yosys

# The table names the run given as RUN (make latency RUN=21)
latency: final
	$(PYTHON) scripts/bank_latency.py --netlist build/flow/final.v --run "$(RUN)"

targets:
	$(PYTHON) scripts/check_targets.py build/flow/final.odb --floorplan build/flow/floorplan.odb --report $(SIGNOFF_OUT)/full/report.json

# The reset mutants of the splitter's chase count and of the walker's
# close_valid change no output, so no bench can catch them, and this target
# proves both equivalent by induction. The walker's survives the present
# mutant draw, and the splitter's survived an earlier one.
mutant-proof:
	$(PYTHON) tests/formal/run_mutant_proofs.py

# The RTL at 16 banks against that of the commit from which run 36's layout
# was built, so that the layout stands for the RTL as long as this passes
EQUIV_BASE ?= 07ca4c8
rtl-equiv:
	$(PYTHON) scripts/rtl_equiv.py $(EQUIV_BASE) --banks 16

# Grants of every bank and the lost-cycle bound of each port, with a held
# request, on the arbiter alone. The cover task reaches each port's bound.
arbiter-proof:
	mkdir -p build/formal
	cd tests/formal && sby -f --sequential --prefix ../../build/formal/arbiter_bound arbiter_bound.sby bound cover

# The buffer manager (at 16 and 12 banks) and the packer alone, each against
# its own wait in the free order of a cell, which no top-level run reaches
units:
	$(PYTHON) scripts/unit_benches.py

checks: fourstate latency mutant-proof arbiter-proof units bench12 rtl-equiv

# ---- Analyses ---------------------------------------------------------------

# Static IR drop under stated assumptions. The activity is the one that
# sign-off annotates from the workload run, and an empty IR_ACTIVITY leaves
# the tool's default. ir-grid alone reuses the instance powers of the run
# named IR_POWER.
IR_CORNER   ?= tt
IR_ACTIVITY ?= $(SIGNOFF_OUT)/full/activity/activity.tcl
IR_MACROS   ?= specification
IR_IDEAL    ?=
IR_SOURCES  ?=
IR_NETS     ?= VDD VSS
IR_NAME     ?= $(IR_CORNER)-$(IR_MACROS)
IR_POWER    ?= $(IR_NAME)
IR_SPEF     ?= build/views/aare_amsdu_ss.spef

define ir_run
IR_STEP=$(1) IR_CORNER=$(IR_CORNER) IR_ACTIVITY=$(if $(IR_ACTIVITY),$(abspath $(IR_ACTIVITY))) \
IR_MACROS=$(IR_MACROS) IR_IDEAL='$(IR_IDEAL)' IR_SOURCES=$(IR_SOURCES) IR_NETS='$(IR_NETS)' \
IR_OUT=$(abspath build/ir/$(IR_NAME)) IR_POWER_FILE=$(abspath build/ir/$(IR_POWER)/instance_power.tcl) \
IR_ODB=$(abspath build/flow/final.odb) IR_SDC=$(abspath build/flow/final.sdc) IR_SPEF=$(abspath $(IR_SPEF)) \
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath build/ir/orfs) \
  NUM_CORES=1 RUN_SCRIPT=$(abspath scripts/ir_drop.tcl) RUN_LOG_NAME_STEM=ir_$(IR_NAME)_$(1) run
endef

ir-power:
	mkdir -p build/ir/$(IR_NAME)
	$(call ir_run,power)

ir-grid:
	mkdir -p build/ir/$(IR_NAME)
	$(call ir_run,grid)

ir: ir-power
	$(MAKE) --no-print-directory ir-grid

# ---- Sign-off ---------------------------------------------------------------

scan-shift: final
	$(PYTHON) scripts/scan_shift_sim.py build/flow/final.v

# The project's own checks run even when the sign-off run fails, and make
# fails if either does. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k fourstate latency mutant-proof arbiter-proof units bench12 scan-shift targets check-layout budgets || status=1; \
	$(PYTHON) scripts/check_abstract.py build/views/aare_amsdu.lef build/flow/final.odb --pins build/views/aare_amsdu_pins.csv || status=1; \
	exit $$status

# ---- Continuous integration -------------------------------------------------

# The function groups, followed by the unit benches, and the flow to placement
# share no file, so they run side by side. The function log follows the
# flow's. make -j is not used, because it would pass its job slots on to the
# flow's own make.
ci:
	@mkdir -p build
	{ $(MAKE) --no-print-directory function && $(MAKE) --no-print-directory units; } > build/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory place; place=$$?; \
	wait $$function; status=$$?; \
	cat build/ci-function.log; \
	[ $$status = 0 ] && [ $$place = 0 ]
	$(MAKE) --no-print-directory early check-floorplan

test: ci

# ---- Documents --------------------------------------------------------------

docs:
	mkdir -p build/docs
	for page in doc/*.rst; do \
	  case $$page in doc/protocol_models.rst) continue;; esac; \
	  $(PYTHON) -m docutils --report=2 --halt=2 $$page build/docs/$$(basename $$page .rst).html || exit 1; \
	done
