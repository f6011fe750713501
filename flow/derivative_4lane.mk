# ------------------------------------------------------------------------------
# derivative_4lane.mk : the four-lane derivative of the fpc block
# ------------------------------------------------------------------------------
# The derivative is the release's RTL built with four lanes (the size package
# that its design file selects), seven SRAMs, the release's clocks, pins and
# power grid, in an L of its own. Only the settings below differ from
# flow/config.mk.

# ==============================================================================
# design, configuration, build folder and views
# ==============================================================================
DESIGN_FILE      := design_4lane.json
SIGNOFF_CONFIG   := signoff/fpc_4lane.toml
export BUILD_DIR := build/fpc_4lane
HANDOFF_DIR      := handoff/4lane
VIEW_SUMS_DOC    := doc/release_views_4lane.rst
ACCUMULATE_DOC   := doc/accumulate_paths_4lane.rst
PICTURE_NAME     := fpc_4lane

# Pins are those of the release's committed abstract.
export PIN_PLACEMENT_LEF := handoff/fpc.lef

# ==============================================================================
# outline
# ==============================================================================
# The release's height, south leg and notch (61.074 um wide, 88.56 um tall);
# only the west leg is wider.
NOTCH_WIDTH             := 61.074
export WEST_LEG_WIDTH   := 104.004
export DIE_WIDTH        := $(shell python3 -c 'print(round($(WEST_LEG_WIDTH) + $(NOTCH_WIDTH), 3))')

# Queues 0, 1 and 3 stand at the north end of the west leg; queue 2 and the
# log at the east end of the south leg, as in the release.
export NORTH_QUEUES := 0 1 3
