# =============================================================================
# flow.mk
# Implementation stages, rerun on changed input content
# =============================================================================

FLOW_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD    := build/flow
FLOW_WORK     := $(FLOW_BUILD)/orfs
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/aare_amsdu/base
FLOW_RTL      ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS  := 8

# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so both go on the
# command line. DFFHQx4 has no scan twin and would escape the SDFH swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_TRACKS   := $(FLOW_DIR)/scripts/tracks.tcl

FLOW_ARGS      = DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
                 WORK_HOME=$(abspath $(FLOW_WORK)) \
                 VERILOG_FILES='$(abspath $(FLOW_RTL))' \
                 NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
                 MAKE_TRACKS=$(abspath $(FLOW_TRACKS))

FLOW_ORFS      = cd $(FLOW_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_ARGS)

# ---- Stage inputs -----------------------------------------------------------

FLOW_SDC            := $(FLOW_DIR)/constraints/aare_amsdu.sdc
FLOW_SCRIPTS        := $(FLOW_DIR)/scripts

FLOW_SYNTH_FILES     = $(FLOW_RTL) $(FLOW_SDC)
FLOW_FLOORPLAN_FILES = $(addprefix $(FLOW_SCRIPTS)/,tracks.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl reserved_tracks.tcl)
FLOW_PLACE_FILES     = $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl pins.tcl place_repair.tcl)
FLOW_CTS_FILES       = $(addprefix $(FLOW_SCRIPTS)/,cts_pre.tcl cts_post.tcl) $(FLOW_SDC)
FLOW_GRT_FILES       = $(addprefix $(FLOW_SCRIPTS)/,grt_pre.tcl grt_post.tcl hold_chains.tcl)
FLOW_ROUTE_FILES     =
FLOW_ECO_FILES       = $(addprefix $(FLOW_SCRIPTS)/,eco.tcl eco_lib.tcl eco_check.tcl eco_hold.tcl hold_chains.tcl)
FLOW_ECO            := $(shell sed -n 's/^export AARE_ECO *= *//p' $(FLOW_DIR)/config.mk)
FLOW_ROUTE_THREADS  := $(shell sed -n 's/^export AARE_ROUTE_THREADS *= *//p' $(FLOW_DIR)/config.mk)
FLOW_FINAL_FILES     = $(FLOW_SCRIPTS)/final_pre.tcl

# ---- Stage key --------------------------------------------------------------

# A stage's key hashes the previous stage's key, the settings made here, the
# sections of config.mk up to the stage's own, the names and contents of its
# input files and the tool versions. File dates play no part, because every
# checkout lays the files anew.
#   $(1) stage, $(2) previous stage, $(3) next section title, $(4) files
define flow_key
{ cat $(FLOW_BUILD)/$(2).key 2>/dev/null; \
  echo "$(FLOW_THREADS) $(FLOW_DONT_USE)"; \
  sed '/^# ---- $(3)/,$$$$d' $(FLOW_DIR)/config.mk; \
  sha256sum $(4) /dev/null; \
  yosys -V; openroad -version; } | sha256sum | cut -d' ' -f1
endef

# ---- Stage rule -------------------------------------------------------------

#   $(1) stage, $(2) previous stage, $(3) next section title, $(4) files,
#   $(5) ORFS targets, $(6) ORFS results copied as "result:copy" pairs
define flow_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(FLOW_WORK)
	@key=$$$$($(call flow_key,$(1),$(2),$(3),$(4))); \
	kept=yes; \
	for pair in $(6); do \
	  test -f $(FLOW_RESULTS)/$$$${pair%%:*} && test -f $(FLOW_BUILD)/$$$${pair##*:} || kept=no; \
	done; \
	if [ "$$$$kept" = yes ] && [ "$$$$key" = "$$$$(cat $(FLOW_BUILD)/$(1).key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(FLOW_BUILD)/$(1).* kept"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).key && \
	  ( $(FLOW_ORFS) $(5) ) && \
	  for pair in $(6); do cp $(FLOW_RESULTS)/$$$${pair%%:*} $(FLOW_BUILD)/$$$${pair##*:} || exit 1; done && \
	  echo "$$$$key" > $(FLOW_BUILD)/$(1).key; \
	fi
endef

# ---- Stages -----------------------------------------------------------------

$(eval $(call flow_stage,synth,,Floorplan,$(FLOW_SYNTH_FILES),\
  do-yosys-canonicalize do-yosys do-1_synth,\
  1_synth.odb:synth.odb 1_2_yosys.v:synth.v 1_synth.sdc:synth.sdc))

$(eval $(call flow_stage,floorplan,synth,Placement,$(FLOW_FLOORPLAN_FILES),\
  do-floorplan,\
  2_floorplan.odb:floorplan.odb 2_floorplan.sdc:floorplan.sdc))

$(eval $(call flow_stage,place,floorplan,Clock tree,$(FLOW_PLACE_FILES),\
  do-place,\
  3_place.odb:place.odb 3_place.sdc:place.sdc))

$(eval $(call flow_stage,cts,place,Global route,$(FLOW_CTS_FILES),\
  do-cts,\
  4_cts.odb:cts.odb 4_cts.sdc:cts.sdc))

# Global routing is a stage of its own, so that its overflow and timing are
# judged before the detailed router runs.
$(eval $(call flow_stage,grt,cts,Detailed route,$(FLOW_GRT_FILES),\
  do-grt,\
  5_1_grt.odb:grt.odb 5_1_grt.sdc:grt.sdc))

$(eval $(call flow_stage,route,grt,ECO,$(FLOW_ROUTE_FILES),\
  NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
  5_route.odb:route.odb 5_route.sdc:route.sdc))

# ---- ECO --------------------------------------------------------------------

# The ECO reads the router's database as 5_route.odb and .sdc, restored from
# the route stage's copy, because an earlier ECO left its own result under
# those names. Its result then takes them, where do-finish reads it, and the
# router's database stays beside it as 5_route_pre_eco.odb and .sdc.
# The ECO runs on the router's thread count, since its incremental detailed
# route takes most of its time. Its check rounds (eco_check.tcl) follow in
# sessions of their own until one of them writes "done", which eco.tcl
# writes itself when Vt swaps alone meet timing.
define flow_eco
.PHONY: eco
eco: route
	@mkdir -p $(FLOW_WORK)
	@key=$$$$($(call flow_key,eco,route,Final,$(FLOW_ECO_FILES))); \
	if [ -f $(FLOW_BUILD)/eco.odb ] && [ -f $(FLOW_BUILD)/eco.sdc ] && \
	   cmp -s $(FLOW_BUILD)/eco.odb $(FLOW_RESULTS)/5_route.odb && \
	   [ "$$$$key" = "$$$$(cat $(FLOW_BUILD)/eco.key 2>/dev/null)" ]; then \
	  echo "eco: inputs unchanged, $(FLOW_BUILD)/eco.* kept"; \
	elif [ "$(FLOW_ECO)" = 0 ]; then \
	  echo "eco: AARE_ECO is 0, the routed database passes unchanged"; \
	  cp $(FLOW_BUILD)/route.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_BUILD)/route.sdc $(FLOW_RESULTS)/5_route.sdc && \
	  cp $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.odb && \
	  cp $(FLOW_BUILD)/route.sdc $(FLOW_BUILD)/eco.sdc && \
	  echo "$$$$key" > $(FLOW_BUILD)/eco.key; \
	else \
	  rm -f $(FLOW_BUILD)/eco.key && \
	  cp $(FLOW_BUILD)/route.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_BUILD)/route.sdc $(FLOW_RESULTS)/5_route.sdc && \
	  ( $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run ) && \
	  round=1 && \
	  while :; do \
	    status=$$$$(cat $(FLOW_RESULTS)/5_route_eco_status.txt 2>/dev/null); \
	    [ "$$$$status" = done ] && break; \
	    [ "$$$$status" = again ] && [ $$$$round -le 10 ] || { echo "eco: round $$$$((round - 1)) ended without a status"; exit 1; }; \
	    ( $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) AARE_ECO_ROUND=$$$$round RUN_SCRIPT=$(abspath $(FLOW_SCRIPTS)/eco_check.tcl) RUN_LOG_NAME_STEM=5_4_eco_check_$$$$round run ) || exit 1; \
	    round=$$$$((round + 1)); \
	  done && \
	  cp $(FLOW_BUILD)/route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb && \
	  cp $(FLOW_BUILD)/route.sdc $(FLOW_RESULTS)/5_route_pre_eco.sdc && \
	  cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_route_eco.sdc $(FLOW_RESULTS)/5_route.sdc && \
	  cp $(FLOW_RESULTS)/5_route_eco.odb $(FLOW_BUILD)/eco.odb && \
	  cp $(FLOW_RESULTS)/5_route_eco.sdc $(FLOW_BUILD)/eco.sdc && \
	  echo "$$$$key" > $(FLOW_BUILD)/eco.key; \
	fi
endef

$(eval $(flow_eco))

$(eval $(call flow_stage,final,eco,End,$(FLOW_FINAL_FILES),\
  do-finish do-gds,\
  6_final.odb:final.odb 6_final.gds:final.gds 6_final.v:final.v 6_final.sdc:final.sdc))
