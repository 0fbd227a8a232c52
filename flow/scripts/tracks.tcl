# =============================================================================
# tracks.tcl
# Routing tracks with every third M7 track reserved
# =============================================================================

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---- M7 in two patterns -----------------------------------------------------

# The SoC routes its radio DMA buses over the block on every third M7 track
# (x = 0.144 + 0.192 k). Only the other two tracks of each group are made, so
# neither router can use the reserved ones.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]

make_tracks M7 -x_offset 0.016 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
