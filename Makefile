# ============================================================================
# Makefile
# Build, check and sign off Aare-AMSDU
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
CONFIG       := signoff/aare_amsdu.toml
SIGNOFF      := signoff run $(CONFIG)
SIGNOFF_OUT  := build/signoff
SIGNOFF_FLAGS ?=
PYTHON       ?= python3
RUN          ?=

.PHONY: help ci test bench mutants coverage function model early \
        check-floorplan check-layout picture fourstate latency mutant-proof targets scan-shift checks \
        signoff docs

help:
	@echo "make ci          what CI runs: bench, mutants, flow to placement, early sign-off, floorplan check"
	@echo "make bench       bench on the RTL (signoff groups lock, design, bench)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make place       synthesis, floorplan and global placement"
	@echo "make signoff     every stage to GDS, the full sign-off and the project's own checks"

# ---- Function ----------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_OUT)/coverage

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

model:
	$(MAKE) -C model model

# ---- Implementation ----------------------------------------------------------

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

# Routed layout picture for runs/, scaled from the flow's final report
picture: final
	convert $(FLOW_WORK)/reports/asap7/aare_amsdu/base/final_routing.webp.png -resize 800x -colors 64 PNG8:build/route.png

# ---- Project checks ------------------------------------------------------------

fourstate:
	$(PYTHON) scripts/fourstate_sim.py --elaborate yosys

# The table names the run given as RUN (make latency RUN=21)
latency: final
	$(PYTHON) scripts/bank_latency.py --netlist build/flow/final.v --run "$(RUN)"

targets:
	$(PYTHON) scripts/check_targets.py build/flow/final.odb --floorplan build/flow/floorplan.odb --report $(SIGNOFF_OUT)/full/report.json

# Mutant 29 of the sign-off draw survives the bench, because it is
# equivalent; this proves it by induction
mutant-proof:
	$(PYTHON) tests/formal/run_mutant_chase.py

checks: fourstate latency mutant-proof

# ---- Sign-off ------------------------------------------------------------------

scan-shift: final
	$(PYTHON) scripts/scan_shift_sim.py build/flow/final.v

# The project's own checks run even when the sign-off run fails, and make
# fails if either does. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k fourstate latency mutant-proof scan-shift targets check-layout budgets || status=1; \
	$(PYTHON) scripts/check_abstract.py build/views/aare_amsdu.lef build/flow/final.odb --pins build/views/aare_amsdu_pins.csv || status=1; \
	exit $$status

# ---- Continuous integration ----------------------------------------------------

ci: function early check-floorplan

test: ci

# ---- Documents -------------------------------------------------------------------

docs:
	mkdir -p build/docs
	for page in doc/*.rst; do \
	  case $$page in doc/protocol_models.rst) continue;; esac; \
	  $(PYTHON) -m docutils --report=2 --halt=2 $$page build/docs/$$(basename $$page .rst).html || exit 1; \
	done
