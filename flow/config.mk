# =============================================================================
# config.mk
# ORFS settings for the aare_amsdu block
# =============================================================================

# ---- Design -----------------------------------------------------------------

# Platform and names
export PLATFORM                      = asap7
export DESIGN_NAME                   = aare_amsdu
export DESIGN_NICKNAME               = aare_amsdu

# Sources and scripts
export PROJECT_DIR                   = $(abspath $(DESIGN_DIR)/..)
export VERILOG_FILES                 = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE                      = $(DESIGN_DIR)/constraints/aare_amsdu.sdc
export AARE_SDC_FILE                 = $(SDC_FILE)
export AARE_SCRIPTS                  = $(DESIGN_DIR)/scripts

# SRAM views
export ADDITIONAL_LEFS               = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                       $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                       $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS               = $(LIB_DIR)/fakeram_256x128.lib \
                                       $(LIB_DIR)/fakeram_256x64.lib \
                                       $(LIB_DIR)/fakeram7_256x32.lib

# LVT comes first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT                  = LVT RVT SLVT

# Slow and fast corners in every OpenROAD stage. The macros have a typical
# view only, which both corners read.
export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- Synthesis --------------------------------------------------------------

export CORNER                        = WC
export SYNTH_HDL_FRONTEND            = slang
export SYNTH_ARGS                    = -noabc
export ABC_CLOCK_PERIOD_IN_PS        = 941

# The stock FAx1/HAxp5 adder map gives slow carry chains at SS
export ADDER_MAP_FILE                =

# ---- Floorplan --------------------------------------------------------------

# Outline for 46% utilization at the floorplan, fixed at RTL freeze. The core
# height is a multiple of 2.16 um, so that both bank rows sit flush with the
# core with their M4 pins on track.
export DIE_AREA                      = 0 0 306.612 270.00
export CORE_AREA                     = 2.16 2.16 304.452 267.84

# Macro arrangement for the hooks
export AARE_WEST_COLUMN              = 36.0
# Pin channels west to east. The two middle ones also take the link banks'
# pins and the buses to the outer pairs, and were the fullest on M3 and M5
# at global route in runs 20 and 21.
export AARE_BANK_CHANNELS            = 18.0 26.0 26.0 18.0
export AARE_MACRO_HALO               = 1.0
export AARE_PIN_HALO                 = 1.0
export AARE_BACK_HALO                = 2.0
# Gap between the south bank row and the link row, five times 2.16 um so
# that the link banks' M4 pins stay on track
export AARE_LINK_GAP                 = 10.8
# Pin channel of each facing pair of link banks, the narrowest that the
# floorplan check takes (run 27 had 10.8 um)
export AARE_LINK_CHANNEL             = 12.0
# Gap between the two station tables, a multiple of 2.16 um so that the
# receive table's M4 pins stay on track
export AARE_TABLE_GAP                = 2.16

# Floorplan hooks
export IO_CONSTRAINTS                = $(AARE_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL            = $(AARE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL           = $(AARE_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X             = 1.0
export MACRO_ROWS_HALO_Y             = 1.0
export PDN_TCL                       = $(AARE_SCRIPTS)/pdn.tcl
export POST_PDN_TCL                  = $(AARE_SCRIPTS)/reserved_tracks.tcl

# Signal routing layers
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7

# ---- Placement --------------------------------------------------------------

export PLACE_DENSITY                 = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# One free site each side of every cell at legalization. Run 18's clusters
# reached 93% in 5 um bins and slowed the detailed router, and with this
# padding no 5 um bin passed 90% after global routing (run 19, variant h).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Placement hooks and scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(AARE_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(AARE_SCRIPTS)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(AARE_SCRIPTS)/place_repair.tcl
export AARE_SCAN_CHAINS              = 12

# ---- Clock tree -------------------------------------------------------------

# Hooks and tree buffers
export PRE_CTS_TCL                   = $(AARE_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL                  = $(AARE_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST                  = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# One tree serves clock gates and registers, because by default the builder
# gives the gates a tree of their own, split at the root, and little of
# either tree is common. cts_post.tcl balances the gated branches by where
# each gate taps the tree.
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                       -buf_list {$(CTS_BUF_LIST)}

# Timing repair waits for cts_post.tcl, where the SDC measures the built tree
export SKIP_CTS_REPAIR_TIMING        = 1

# Hold inside the block reads a few ps worse in flat timing at the SoC top
export HOLD_SLACK_MARGIN             = 10

# ---- Global route -----------------------------------------------------------

# Repair hooks
export PRE_GLOBAL_ROUTE_TCL          = $(AARE_SCRIPTS)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR       = 1
export POST_GLOBAL_ROUTE_TCL         = $(AARE_SCRIPTS)/grt_post.tcl

# ---- Detailed route ---------------------------------------------------------

# The router runs to its own iteration limit. Run 20 stopped it after
# iteration 0 (100 minutes on 14 threads, 62,421 violations), and routed
# windows of run 21 trial a fell to about a fifteenth of their iteration-0
# count by iteration 2. Antenna repair and the ECO each start another pass
# over the whole die, so both wait until a full route has converged.
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
# Run 24 reached one violation at iteration 6 and kept it through iteration
# 60, the router's limit, for 29 more minutes; 15 iterations leave room for
# a slower start and pass what is left to the ECO stage's route.
export DETAILED_ROUTE_END_ITERATION  = 15

# Detailed routing is the longest stage and runs alone, on more threads
export AARE_ROUTE_THREADS            = 14

# ---- ECO --------------------------------------------------------------------

# Setup and hold repair on the routed database (eco.tcl). The switch has a
# section of its own, so that turning it on does not start the detailed
# route again.
export AARE_ECO                      = 1
# At 0 the stage keeps its Vt swaps and routes nothing, whether or not they
# meet timing
export AARE_ECO_ROUTE                = 0
# Sign-off read run 28's ECO at a 3 ps hold margin and no setup margin 1.3 ps
# worse in hold than the stage's own reading (-1.5 ps on the input ports at
# FF against -0.2 ps), and its setup fell 1.8 ps in the ECO's route. The
# route took up to 3.2 ps of hold from a path inside the block (-0.2 ps
# after it at a 3 ps margin), so the margin there is 4 ps, and paths from
# the input ports get 7 ps. A margin of 6 ps on every path added four times
# the cells and three times the nets to route again.
export AARE_ECO_SETUP_MARGIN         = 5
# A hold swap to a slower Vt takes a cell whose output has at least this
# much setup slack (ps)
export AARE_ECO_VT_GUARD             = 30
export AARE_ECO_HOLD_MARGIN          = 4
export AARE_ECO_PORT_HOLD_MARGIN     = 7
# Endpoints still under these margins after the data-path swaps try their
# register one Vt slower and up to this many cells of its clock path, leaf
# first, one Vt faster
export AARE_ECO_CAPTURE_LEVELS       = 6
# Nets with a shape within this many microns of a changed cell are routed
# again. The rest stay as they are (eco_hold.tcl).
export AARE_ECO_ROUTE_MARGIN         = 1.0
# After the route the stage checks the released layout with the router's
# checker and its own extraction, and routes again round markers and new
# hold buffers, at most this many times (eco.tcl, check_round). Endpoints
# under the routed hold margin (ps) take a buffer in such a round.
export AARE_ECO_CHECK_ROUNDS         = 1
export AARE_ECO_ROUTED_HOLD_MARGIN   = 1
export AARE_ECO_SLEW_BUFFER          = BUFx4_ASAP7_75t_R

# ---- Final ------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL          = $(AARE_SCRIPTS)/final_pre.tcl
